VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sac_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64692 178200 ) ;
COMPONENTS 10 ;
- u_rmw.sum_0 FAx1_ASAP7_75t_SL + PLACED ( 21600 10260 ) N ;
- u_rmw.sum_1 FAx1_ASAP7_75t_SL + PLACED ( 23760 10260 ) N ;
- u_rmw.carry_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 25920 10260 ) N ;
- u_rmw.carry_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 26460 10260 ) N ;
- u_rmw.lane_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 21600 10530 ) FS ;
- u_rmw.lane_q_1 SDFHx1_ASAP7_75t_R + PLACED ( 26460 10530 ) FS ;
- u_rmw.pick_0 AO22x1_ASAP7_75t_R + PLACED ( 21600 10800 ) N ;
- u_rmw.pick_1 AO22x1_ASAP7_75t_R + PLACED ( 22680 10800 ) N ;
- hold1 BUFx12f_ASAP7_75t_R + PLACED ( 23760 10800 ) N ;
- hold2 BUFx12f_ASAP7_75t_R + PLACED ( 26460 10800 ) N ;
END COMPONENTS
END DESIGN
