VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN faulty_scan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 12 ;
- u_mode_n INVx1_ASAP7_75t_SL ;
- u_mux0 AO22x1_ASAP7_75t_SL ;
- u_mux1 AO22x1_ASAP7_75t_SL ;
- u_clock0 BUFx4_ASAP7_75t_SL ;
- flop0 SDFHx1_ASAP7_75t_L ;
- flop1 SDFHx1_ASAP7_75t_L ;
- flop2 SDFHx1_ASAP7_75t_L ;
- flop3 SDFHx1_ASAP7_75t_L ;
- flop4 SDFHx1_ASAP7_75t_L ;
- flop5 SDFHx1_ASAP7_75t_L ;
- u_scan_inv INVx1_ASAP7_75t_R ;
- u_old_tie TIELOx1_ASAP7_75t_SL ;
END COMPONENTS

PINS 11 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- scan_clk0 + NET scan_clk0 + DIRECTION INPUT + USE SIGNAL ;
- scan_clk1 + NET scan_clk1 + DIRECTION INPUT + USE SIGNAL ;
- scan_clk2 + NET scan_clk2 + DIRECTION INPUT + USE SIGNAL ;
- scan_clk3 + NET scan_clk3 + DIRECTION INPUT + USE SIGNAL ;
- scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET chain1_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 20 ;
- clk ( PIN clk ) ( u_mux0 A1 ) ( u_mux1 A1 ) ;
- scan_clk0 ( PIN scan_clk0 ) ( u_mux0 B1 ) ;
- scan_clk1 ( PIN scan_clk1 ) ( u_mux1 B1 ) ;
- scan_clk2 ( PIN scan_clk2 ) ;
- scan_clk3 ( PIN scan_clk3 ) ;
- scan_mode ( PIN scan_mode ) ( u_mode_n A ) ( u_mux0 B2 ) ( u_mux1 B2 ) ;
- scan_mode_n ( u_mode_n Y ) ( u_mux0 A2 ) ( u_mux1 A2 ) ;
- scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) ( flop4 SE ) ( flop5 SE ) ;
- clock0 ( u_mux0 Y ) ( u_clock0 A ) ;
- clock0_buffered ( u_clock0 Y ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( flop5 CLK ) ;
- clock1 ( u_mux1 Y ) ( flop4 CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
- chain0_1 ( flop0 QN ) ( flop1 SI ) ;
- chain0_2 ( flop1 QN ) ( u_scan_inv A ) ;
- chain0_2_inverted ( u_scan_inv Y ) ( flop2 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( flop2 QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( flop3 SI ) ;
- chain1_1 ( flop3 QN ) ( flop4 SI ) ;
- chain1_out ( PIN scan_out[1] ) ( flop4 QN ) ;
- scan_out[1] ( u_old_tie L ) ;
END NETS

END DESIGN
