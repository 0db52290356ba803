Startpoint: u_score/ring[102]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: u_score/score_data[0]$_DFFE_PP_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk (rise edge)
                              0.0000    0.0000   clock source latency
     1    0.6623    0.0113    0.0012    0.0012 ^ clk (in)
     7   25.6788    0.0384    0.0972    0.0984 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    11    7.5562    0.0174    0.1338    0.2322 ^ clkbuf_leaf_185_clk/Y (BUFx12_ASAP7_75t_L)
                    0.0174    0.0006    0.2328 ^ u_score/ring[102]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     6    4.2369    0.0570    0.0824    0.3152 v u_score/ring[102]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     2    1.2425    0.0207    0.0616    0.3768 v u_score/_5513_/Y (OA211x2_ASAP7_75t_L)
    24   14.8559    0.1970    0.0936    0.4704 ^ u_score/saturation_final_step/Y (NOR3x1_ASAP7_75t_L)
     1    2.3383    0.0257    0.0561    0.5265 ^ u_score/saturation_score0/Y (OR2x2_ASAP7_75t_L)
                    0.0257    0.0008    0.5273 ^ u_score/score_data[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                        0.5273   data arrival time

                              1.0000    1.0000   clock clk (rise edge)
                              0.0000    1.0000   clock source latency
     1    0.5259    0.0110    0.0009    1.0009 ^ clk (in)
     7   24.0046    0.0363    0.0861    1.0870 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    12    6.3863    0.0160    0.1123    1.1993 ^ clkbuf_leaf_200_clk/Y (BUFx12_ASAP7_75t_L)
                    0.0161    0.0007    1.2000 ^ u_score/score_data[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.1700   clock uncertainty
                              0.0176    1.1876   clock reconvergence pessimism
                             -0.0268    1.1608   library setup time
                                        1.1608   data required time
-------------------------------------------------------------------------------------
                                        1.1608   data required time
                                       -0.5273   data arrival time
-------------------------------------------------------------------------------------
                                        0.6335   slack (MET)

