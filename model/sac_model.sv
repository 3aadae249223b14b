package sac_model_pkg;

  localparam logic [2:0] STATUS_OK      = 3'd0;
  localparam logic [2:0] STATUS_EXPIRED = 3'd1;
  localparam logic [2:0] STATUS_INVALID = 3'd2;
  localparam logic [2:0] STATUS_ERROR   = 3'd3;

  // A read error this many cycles before a lookup may still answer it, because the lookup
  // can join the failing fetch before its slot is released.
  localparam longint ERROR_WINDOW = 64;

  // A lookup accepted this many cycles after the OKAY that clears a failed write-back may
  // still join the requests that are answered ERROR, because the clearing takes a few cycles.
  localparam longint CLEAR_WINDOW = 16;

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // context fields
  function automatic logic [63:0] tx_counter_of(input logic [511:0] ctx);
    return ctx[383:320];
  endfunction

  function automatic logic [63:0] byte_count_of(input logic [511:0] ctx);
    return ctx[447:384];
  endfunction

  function automatic logic [63:0] life_left_of(input logic [511:0] ctx);
    return ctx[511:448];
  endfunction

  function automatic logic [511:0] make_context(input logic [19:0] sa, input logic [63:0] seed,
                                                input bit valid, input logic [63:0] tx_counter,
                                                input logic [63:0] byte_count, input logic [63:0] life_left);
    logic [511:0] ctx;
    logic [63:0] salt;
    logic [63:0] flags;
    for (int k = 0; k < 4; k++)
      ctx[64*k +: 64] = mix64(seed ^ {44'd0, sa} ^ (64'(k) << 56));
    salt = mix64(seed ^ {44'd0, sa} ^ 64'h5A17);
    flags = mix64(seed ^ {44'd0, sa} ^ 64'hF1A6);
    ctx[287:256] = salt[31:0];
    ctx[319:288] = {flags[31:1], valid};
    ctx[383:320] = tx_counter;
    ctx[447:384] = byte_count;
    ctx[511:448] = life_left;
    return ctx;
  endfunction

  function automatic logic [511:0] initial_context(input logic [19:0] sa, input logic [63:0] seed);
    logic [63:0] noise;
    noise = mix64(seed ^ {44'd0, sa} ^ 64'hC0DE);
    return make_context(sa, seed, 1'b1, {16'd0, noise[47:0]}, {24'd0, noise[63:24]},
                        64'd1_000_000 + {44'd0, sa});
  endfunction

  // status and update of a served lookup
  function automatic logic [2:0] status_of(input logic [511:0] ctx);
    if (!ctx[288])
      return STATUS_INVALID;
    if (life_left_of(ctx) == 64'd0 || tx_counter_of(ctx) == '1)
      return STATUS_EXPIRED;
    return STATUS_OK;
  endfunction

  function automatic logic [511:0] advance(input logic [511:0] ctx, input logic [13:0] len);
    logic [511:0] next;
    next = ctx;
    next[383:320] = tx_counter_of(ctx) + 64'd1;
    next[447:384] = byte_count_of(ctx) + {50'd0, len};
    next[511:448] = life_left_of(ctx) - 64'd1;
    return next;
  endfunction

  function automatic string status_name(input logic [2:0] status);
    case (status)
      STATUS_OK:      return "OK";
      STATUS_EXPIRED: return "EXPIRED";
      STATUS_INVALID: return "INVALID";
      STATUS_ERROR:   return "ERROR";
      default:        return $sformatf("code %0d", status);
    endcase
  endfunction

  function automatic string describe(input logic [511:0] ctx);
    return $sformatf("key %h.. salt %h flags %h counter %h bytes %h life %h",
                     ctx[255:224], ctx[287:256], ctx[319:288],
                     ctx[383:320], ctx[447:384], ctx[511:448]);
  endfunction

  class sac_random;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed;
    endfunction

    function logic [31:0] next();
      logic [63:0] value;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      value = mix64(state);
      return value[31:0];
    endfunction

    function int range(input int low, input int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit percent(input int chance);
      return int'(next() % 32'd100) < chance;
    endfunction
  endclass

  class sac_lookup;
    logic [19:0] sa;
    logic [13:0] len;
    logic [11:0] tag;
    longint accept_cycle;
    int expect_status;
    bit must_error;
    int retries_at_accept;
  endclass

  // state of one association
  class sac_association;
    logic [511:0] ctx;
    bit known;
    sac_lookup pending[$];
    bit counters_seen[logic [63:0]];
    int writes_outstanding;
    logic [5:0] write_id;
    bit write_failed;
    longint write_fail_cycle;
    longint write_clear_cycle;
    longint read_error_cycle;
    int reads;
    longint write_cycle;
    int served;
    int errors;

    function new();
      write_fail_cycle = -1_000_000;
      write_clear_cycle = -1_000_000;
      read_error_cycle = -1_000_000;
      write_cycle = -1_000_000;
    endfunction
  endclass

  class sac_model;
    logic [63:0] seed;
    logic [63:0] context_base;
    logic [511:0] memory[int];
    sac_association associations[int];

    // host memory behaviour, read by the AXI subordinate
    int read_latency_min = 20;
    int read_latency_max = 60;
    int write_latency_min = 20;
    int write_latency_max = 60;
    int ar_ready_percent = 100;
    int aw_ready_percent = 100;
    int w_ready_percent = 100;
    bit read_interleave = 0;
    bit read_error_sa[int];
    bit read_error_last_beat_only[int];
    bit write_error_sa[int];

    // sets poisoned by a tag parity error, by SA[7:0]
    bit poisoned_set[int];

    // scoreboard totals
    int failures;
    longint responses_checked;
    longint lookups_accepted;
    longint outstanding;
    longint reads_issued;
    longint writes_issued;
    longint writes_acknowledged;
    longint write_errors;
    longint read_errors;
    longint refetches;
    int retries;
    int flush_compared;
    int last_latency;
    logic [2:0] last_status;

    function new(input logic [63:0] seed_value);
      seed = seed_value;
    endfunction

    function void fail(input string reason);
      failures++;
      if (failures <= 20)
        $display("BENCH FAIL %s", reason);
    endfunction

    // host memory
    function logic [511:0] memory_read(input logic [19:0] sa);
      if (memory.exists(int'(sa)))
        return memory[int'(sa)];
      return initial_context(sa, seed);
    endfunction

    function void memory_write(input logic [19:0] sa, input logic [511:0] data);
      memory[int'(sa)] = data;
    endfunction

    function sac_association association(input logic [19:0] sa);
      if (!associations.exists(int'(sa)))
        associations[int'(sa)] = new();
      return associations[int'(sa)];
    endfunction

    // next served context
    function logic [511:0] current(input logic [19:0] sa);
      sac_association entry;
      entry = association(sa);
      if (!entry.known) begin
        entry.ctx = memory_read(sa);
        entry.known = 1;
      end
      return entry.ctx;
    endfunction

    // software rewrite of an uncached context
    function void software_write(input logic [19:0] sa, input logic [511:0] data);
      sac_association entry;
      memory_write(sa, data);
      entry = association(sa);
      entry.ctx = data;
      entry.known = 1;
    endfunction

    function int host_sa(input logic [63:0] address, output bit in_range);
      logic [63:0] offset;
      offset = address - {context_base[63:6], 6'd0};
      in_range = address[5:0] == 6'd0 && offset < 64'h400_0000;
      return int'(offset[25:6]);
    endfunction

    // lookups
    function void lookup_accepted(input logic [19:0] sa, input logic [13:0] len, input logic [11:0] tag,
                                  input longint cycle, input int expect_status);
      sac_association entry;
      sac_lookup lookup;
      entry = association(sa);
      lookup = new();
      lookup.sa = sa;
      lookup.len = len;
      lookup.tag = tag;
      lookup.accept_cycle = cycle;
      lookup.expect_status = expect_status;
      lookup.must_error = entry.write_failed;
      lookup.retries_at_accept = retries;
      entry.pending.push_back(lookup);
      lookups_accepted++;
      outstanding++;
    endfunction

    function void response(input logic [19:0] sa, input logic [11:0] tag, input logic [2:0] status,
                           input logic [511:0] data, input longint cycle);
      sac_association entry;
      sac_lookup lookup;
      logic [511:0] expected;
      logic [2:0] predicted;
      bit error_allowed;
      bit error_required;
      int position;

      responses_checked++;
      last_status = status;
      entry = association(sa);
      if (entry.pending.size() == 0) begin
        fail($sformatf("response for SA %h tag %h at cycle %0d without a pending lookup", sa, tag, cycle));
        return;
      end

      // per-association order
      lookup = entry.pending[0];
      if (lookup.tag != tag) begin
        position = -1;
        foreach (entry.pending[i])
          if (entry.pending[i].tag == tag && position < 0)
            position = i;
        if (position > 0)
          fail($sformatf("SA %h tag %h answered before earlier lookup tag %h (cycle %0d)",
                         sa, tag, lookup.tag, cycle));
        else
          fail($sformatf("SA %h response tag %h matches no pending lookup, head is %h (cycle %0d)",
                         sa, tag, lookup.tag, cycle));
        return;
      end
      void'(entry.pending.pop_front());
      outstanding--;
      last_latency = int'(cycle - lookup.accept_cycle);

      expected = current(sa);
      predicted = status_of(expected);
      error_allowed = lookup.must_error
                      || entry.write_failed
                      || entry.write_clear_cycle >= lookup.accept_cycle - CLEAR_WINDOW
                      || entry.write_fail_cycle >= lookup.accept_cycle - ERROR_WINDOW
                      || entry.read_error_cycle >= lookup.accept_cycle - ERROR_WINDOW
                      || poisoned_set.exists(int'(sa[7:0]));
      error_required = lookup.must_error && entry.write_failed && lookup.retries_at_accept == retries;

      if (lookup.expect_status >= 0 && status != 3'(lookup.expect_status)) begin
        fail($sformatf("SA %h tag %h status %s, the scenario requires %s (cycle %0d)", sa, tag,
                       status_name(status), status_name(3'(lookup.expect_status)), cycle));
        return;
      end

      if (status == STATUS_ERROR) begin
        entry.errors++;
        if (!error_allowed)
          fail($sformatf("SA %h tag %h status ERROR without a read error, write error or poisoned set (cycle %0d)",
                         sa, tag, cycle));
        else if (data != '0)
          fail($sformatf("SA %h tag %h status ERROR with nonzero data (cycle %0d)", sa, tag, cycle));
        return;
      end

      if (error_required) begin
        fail($sformatf("SA %h tag %h status %s while its write-back has failed, ERROR required (cycle %0d)",
                       sa, tag, status_name(status), cycle));
        return;
      end
      if (status != predicted) begin
        fail($sformatf("SA %h tag %h status %s, expected %s for %s (cycle %0d)", sa, tag,
                       status_name(status), status_name(predicted), describe(expected), cycle));
        return;
      end
      if (data != expected) begin
        fail($sformatf("SA %h tag %h data mismatch (cycle %0d): got %s, expected %s", sa, tag, cycle,
                       describe(data), describe(expected)));
        return;
      end

      if (status == STATUS_OK) begin
        if (entry.counters_seen.exists(tx_counter_of(data)))
          fail($sformatf("SA %h tx_counter %h returned twice with status OK (cycle %0d)",
                         sa, tx_counter_of(data), cycle));
        entry.counters_seen[tx_counter_of(data)] = 1;
        entry.ctx = advance(expected, lookup.len);
        entry.served++;
      end
    endfunction

    // AXI events
    function void read_issued(input logic [19:0] sa, input longint cycle);
      sac_association entry;
      entry = association(sa);
      reads_issued++;
      entry.reads++;
      if (entry.reads > 1 && cycle - entry.write_cycle < 16)
        refetches++;
      if (entry.writes_outstanding > 0)
        fail($sformatf("read of SA %h issued at cycle %0d before the response of its write-back", sa, cycle));
      if (entry.write_failed)
        fail($sformatf("read of SA %h issued at cycle %0d while its write-back is failed", sa, cycle));
    endfunction

    function void read_error(input logic [19:0] sa, input longint cycle);
      sac_association entry;
      entry = association(sa);
      entry.read_error_cycle = cycle;
      read_errors++;
    endfunction

    function void write_issued(input logic [19:0] sa, input logic [5:0] id);
      sac_association entry;
      entry = association(sa);
      entry.write_id = id;
      entry.writes_outstanding++;
      writes_issued++;
    endfunction

    function void write_done(input logic [19:0] sa, input bit okay, input logic [511:0] data,
                             input longint cycle);
      sac_association entry;
      logic [511:0] reference;
      entry = association(sa);
      entry.writes_outstanding--;
      entry.write_cycle = cycle;
      writes_acknowledged++;

      // the fields that lookups never change must match the association
      reference = current(sa);
      if (data[319:0] != reference[319:0])
        fail($sformatf("write-back of SA %h at cycle %0d carries %s, the association holds %s",
                       sa, cycle, describe(data), describe(reference)));
      if (okay) begin
        memory_write(sa, data);
        if (entry.write_failed)
          entry.write_clear_cycle = cycle;
        entry.write_failed = 0;
      end
      else begin
        entry.write_failed = 1;
        entry.write_fail_cycle = cycle;
        write_errors++;
      end
    endfunction

    function void axi_reset();
      foreach (associations[sa])
        associations[sa].writes_outstanding = 0;
    endfunction

    // Every association falls back to host memory. Its counter history is cleared only where
    // host memory lost served updates, since those counters may legally be issued again.
    function void cache_discarded();
      foreach (associations[sa]) begin
        if (associations[sa].known && associations[sa].ctx != memory_read(20'(sa))) begin
          associations[sa].counters_seen.delete();
          associations[sa].known = 0;
        end
        associations[sa].write_failed = 0;
      end
    endfunction

    // Recovery of a poisoned set discards its lines, dirty ones included, so every SA of the
    // set falls back to host memory.
    function void set_recovered(input logic [19:0] sa);
      foreach (associations[other]) begin
        if (other % 256 == int'(sa[7:0]) && associations[other].known
            && associations[other].ctx != memory_read(20'(other))) begin
          associations[other].counters_seen.delete();
          associations[other].known = 0;
        end
      end
      poisoned_set.delete(int'(sa[7:0]));
    endfunction

    function void clk_reset();
      foreach (associations[sa]) begin
        outstanding -= associations[sa].pending.size();
        associations[sa].pending.delete();
      end
      axi_reset();
      cache_discarded();
    endfunction

    // maintenance results
    function void invalidated(input logic [19:0] sa, input bit rewritten);
      sac_association entry;
      logic [511:0] stored;
      entry = association(sa);
      stored = memory_read(sa);
      if (!rewritten && entry.known && entry.pending.size() == 0 && stored != entry.ctx)
        fail($sformatf("after invalidate of SA %h host memory holds %s, the association %s",
                       sa, describe(stored), describe(entry.ctx)));
      entry.ctx = stored;
      entry.known = 1;
    endfunction

    function int flushed();
      sac_association entry;
      flush_compared = 0;
      foreach (associations[sa]) begin
        entry = associations[sa];
        if (entry.known && entry.pending.size() == 0 && !entry.write_failed) begin
          flush_compared++;
          if (memory_read(20'(sa)) != entry.ctx)
            fail($sformatf("after flush SA %h host memory holds %s, the association %s", sa,
                           describe(memory_read(20'(sa))), describe(entry.ctx)));
        end
      end
      return flush_compared;
    endfunction

    function int writes_outstanding_total();
      int total;
      foreach (associations[sa])
        total += associations[sa].writes_outstanding;
      return total;
    endfunction
  endclass

endpackage
