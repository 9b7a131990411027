Sign-off of the second route after its ECO
==========================================

``signoff run signoff/beam_searcher.toml -j 6 -D flow=build/flow2 -D variant=eco`` on the layout of run
route-second after its ECO (eco-second).

Against run signoff-first, hold now passes at every corner, and setup misses by far less::

    fail setup/func/slow_1p08V_125C: -0.42004 ns (at least 0), u_correlator/first_stage[3]$_DFF_PN0_/Q to
      u_correlator/g_column[3].u_column/sum_i[126]$_DFF_PN0_/D; 17 of 18393 endpoints miss, by 2.548 ns in all
    fail slew/func/slow_1p08V_125C: 54 pins over; worst u_streamer/_4102_/B 3.224 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout11491/X 344.1 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_ctrl_clk/X 16 (at most 8)
    fail slew/func/typ_1p20V_25C: 268.44 ps (at most 150), u_lms/g_slice[1].u_slice/partial_qi[13]$_DFF_PN0_/CLK;
      7 of 8800 pins over
    fail nets: 13 nets break an antenna rule: lms_rdata[13] on Metal3 ... (ratio 307.19, at most 200.00),
      scan_in[3] on Metal3 at hold11513/A (ratio 2051.79, at most 200.00) and 10 more

The crossings check passes with the listed entries. The slew misses are the nets that the router detoured
(the weight bus among them); the fanout misses include the ctrl_clk tree's root buffer with 16 loads; the
antenna misses are on nets that the ECO rerouted. Each of these led to a step of the ECO stage that run
eco-freeze has (buffers beside overloaded drivers, fanout split, antenna repair after the reroute, setup
margin of 0.3 ns).
