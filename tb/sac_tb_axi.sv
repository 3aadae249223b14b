module sac_tb_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [5:0]   axi_arid,
  input  logic [63:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [5:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic [63:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp
);
  import sac_model_pkg::*;

  typedef struct {
    logic [5:0] id;
    logic [19:0] sa;
    logic [511:0] data;
    bit error;
    bit last_beat_only;
    int beat;
    longint due;
  } read_t;

  typedef struct {
    logic [5:0] id;
    logic [19:0] sa;
  } address_t;

  typedef struct {
    logic [5:0] id;
    logic [19:0] sa;
    logic [511:0] data;
    bit error;
    longint due;
  } write_t;

  sac_model model;
  sac_random random;
  longint cycle = 0;

  read_t reads[$];
  address_t write_addresses[$];
  logic [255:0] write_beats[$];
  write_t responses[$];
  int w_beat = 0;
  int r_current = 0;
  int b_current = 0;

  // manager-side hold checks
  logic [69:0] ar_held;
  logic [69:0] aw_held;
  logic [288:0] w_held;
  bit ar_waiting = 0;
  bit aw_waiting = 0;
  bit w_waiting = 0;

  function automatic bit oldest_of_id(input int index);
    for (int i = 0; i < index; i++)
      if (reads[i].id == reads[index].id)
        return 0;
    return 1;
  endfunction

  function automatic bit oldest_response_of_id(input int index);
    for (int i = 0; i < index; i++)
      if (responses[i].id == responses[index].id)
        return 0;
    return 1;
  endfunction

  function automatic int pick_read();
    int eligible[$];
    foreach (reads[i])
      if (reads[i].due <= cycle && oldest_of_id(i))
        eligible.push_back(i);
    if (eligible.size() == 0)
      return -1;
    return eligible[random.range(0, eligible.size() - 1)];
  endfunction

  function automatic int pick_response();
    int eligible[$];
    foreach (responses[i])
      if (responses[i].due <= cycle && oldest_response_of_id(i))
        eligible.push_back(i);
    if (eligible.size() == 0)
      return -1;
    return eligible[random.range(0, eligible.size() - 1)];
  endfunction

  function automatic bit beat_error(input read_t read, input int beat);
    return read.error && (!read.last_beat_only || beat == 1);
  endfunction

  task automatic drive_read(input int index);
    read_t read;
    read = reads[index];
    axi_rvalid <= 1'b1;
    axi_rid <= read.id;
    axi_rlast <= read.beat == 1;
    axi_rresp <= beat_error(read, read.beat) ? 2'b10 : 2'b00;
    if (beat_error(read, read.beat))
      axi_rdata <= {random.next(), random.next(), random.next(), random.next(),
                    random.next(), random.next(), random.next(), random.next()};
    else
      axi_rdata <= read.beat == 1 ? read.data[511:256] : read.data[255:0];
  endtask

  always @(posedge clk) begin
    int index;
    bit in_range;
    int sa;
    read_t read;
    write_t write;
    address_t address;

    cycle++;
    if (!rst_n || model == null) begin
      if (model != null)
        model.axi_reset();
      reads.delete();
      write_addresses.delete();
      write_beats.delete();
      responses.delete();
      w_beat = 0;
      r_current = -1;
      b_current = -1;
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting = 0;
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rid <= '0;
      axi_rdata <= '0;
      axi_rresp <= '0;
      axi_rlast <= 1'b0;
      axi_bid <= '0;
      axi_bresp <= '0;
      if (random == null && model != null)
        random = new(model.seed ^ 64'hA71);
    end
    else begin
      // valid must hold, with its payload, until ready
      if (ar_waiting && (!axi_arvalid || {axi_arid, axi_araddr} != ar_held))
        model.fail($sformatf("AR changed or dropped before arready (cycle %0d)", cycle));
      if (aw_waiting && (!axi_awvalid || {axi_awid, axi_awaddr} != aw_held))
        model.fail($sformatf("AW changed or dropped before awready (cycle %0d)", cycle));
      if (w_waiting && (!axi_wvalid || {axi_wlast, axi_wdata, axi_wstrb} != w_held))
        model.fail($sformatf("W changed or dropped before wready (cycle %0d)", cycle));
      ar_waiting = axi_arvalid && !axi_arready;
      aw_waiting = axi_awvalid && !axi_awready;
      w_waiting = axi_wvalid && !axi_wready;
      ar_held = {axi_arid, axi_araddr};
      aw_held = {axi_awid, axi_awaddr};
      w_held = {axi_wlast, axi_wdata, axi_wstrb};

      // read address
      if (axi_arvalid && axi_arready) begin
        sa = model.host_sa(axi_araddr, in_range);
        if (!in_range)
          model.fail($sformatf("AR address %h outside the context table (cycle %0d)", axi_araddr, cycle));
        if (axi_arlen != 8'd1 || axi_arsize != 3'b101 || axi_arburst != 2'b01)
          model.fail($sformatf("AR len %0d size %0d burst %0d, expected 1 5 1", axi_arlen, axi_arsize, axi_arburst));
        if (axi_arid >= 6'd32)
          model.fail($sformatf("AR id %0d is not a fetch slot", axi_arid));
        model.read_issued(20'(sa), cycle);
        read.id = axi_arid;
        read.sa = 20'(sa);
        read.data = model.memory_read(20'(sa));
        read.error = model.read_error_sa.exists(sa);
        read.last_beat_only = model.read_error_last_beat_only.exists(sa);
        read.beat = 0;
        read.due = cycle + longint'(random.range(model.read_latency_min, model.read_latency_max));
        reads.push_back(read);
      end

      // read data
      if (axi_rvalid && axi_rready) begin
        if (beat_error(reads[r_current], reads[r_current].beat))
          model.read_error(reads[r_current].sa, cycle);
        if (reads[r_current].beat == 1)
          reads.delete(r_current);
        else
          reads[r_current].beat = 1;
        r_current = -1;
      end
      if (r_current < 0) begin
        axi_rvalid <= 1'b0;
        index = -1;
        foreach (reads[i])
          if (index < 0 && reads[i].beat == 1 && !model.read_interleave)
            index = i;
        if (index < 0)
          index = pick_read();
        if (index >= 0) begin
          r_current = index;
          drive_read(index);
        end
      end

      // write address and data
      if (axi_awvalid && axi_awready) begin
        sa = model.host_sa(axi_awaddr, in_range);
        if (!in_range)
          model.fail($sformatf("AW address %h outside the context table (cycle %0d)", axi_awaddr, cycle));
        if (axi_awlen != 8'd1 || axi_awsize != 3'b101 || axi_awburst != 2'b01)
          model.fail($sformatf("AW len %0d size %0d burst %0d, expected 1 5 1", axi_awlen, axi_awsize, axi_awburst));
        if (axi_awid[5:4] != 2'b10 || axi_awid[3:2] != 2'(sa))
          model.fail($sformatf("AW id %0d for SA %h is not 32 + {slice, entry}", axi_awid, sa));
        model.write_issued(20'(sa), axi_awid);
        address.id = axi_awid;
        address.sa = 20'(sa);
        write_addresses.push_back(address);
      end
      if (axi_wvalid && axi_wready) begin
        if (axi_wstrb != '1)
          model.fail($sformatf("wstrb %h is not all ones (cycle %0d)", axi_wstrb, cycle));
        if (axi_wlast != (w_beat == 1))
          model.fail($sformatf("wlast %0d on beat %0d (cycle %0d)", axi_wlast, w_beat, cycle));
        write_beats.push_back(axi_wdata);
        w_beat = 1 - w_beat;
      end
      if (write_addresses.size() > 0 && write_beats.size() >= 2) begin
        address = write_addresses.pop_front();
        write.id = address.id;
        write.sa = address.sa;
        write.data[255:0] = write_beats.pop_front();
        write.data[511:256] = write_beats.pop_front();
        write.error = model.write_error_sa.exists(int'(address.sa));
        write.due = cycle + longint'(random.range(model.write_latency_min, model.write_latency_max));
        responses.push_back(write);
      end

      // write response
      if (axi_bvalid && axi_bready) begin
        model.write_done(responses[b_current].sa, !responses[b_current].error, responses[b_current].data, cycle);
        responses.delete(b_current);
        b_current = -1;
      end
      if (b_current < 0) begin
        axi_bvalid <= 1'b0;
        index = pick_response();
        if (index >= 0) begin
          b_current = index;
          axi_bvalid <= 1'b1;
          axi_bid <= responses[index].id;
          axi_bresp <= responses[index].error ? 2'b10 : 2'b00;
        end
      end

      axi_arready <= random.percent(model.ar_ready_percent);
      axi_awready <= random.percent(model.aw_ready_percent);
      axi_wready <= random.percent(model.w_ready_percent);
    end
  end

endmodule
