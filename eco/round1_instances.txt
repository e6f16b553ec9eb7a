# ECO round 1 at 1,111 ps: instance, old cell, new cell.
# Written by eco/vt_swap.tcl (make eco), sorted by instance; make eco fails when a rebuilt round differs.
place11928 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
place12044 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place12045 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place12055 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place12075 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place12076 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place12078 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place12110 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
place12118 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place12123 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_apply/u_out_queue/place10034 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_apply/u_weights/_4081_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_apply/u_weights/_4655_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
u_apply/u_weights/place12226 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/u_weights/place12227 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_frame_ctrl/_2558_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2581_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2582_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2587_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2588_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2589_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2593_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2597_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2600_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2665_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2667_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2678_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2683_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2691_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2706_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_labeler/_18691_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_mask/_2925_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_mask/_3271_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_mask/_4779_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_mask/_4785_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_mask/_4809_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_09325_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_10204_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
u_normalize/_10218_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_10291_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_normalize/_10519_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10529_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10598_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10602_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
u_normalize/_10608_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_10612_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10655_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
u_normalize/_10789_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
u_normalize/_11180_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_normalize/_11236_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_11922_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_11946_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_normalize/_11947_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_11952_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_11975_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_11988_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_12139_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_12517_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_normalize/_12561_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_13475_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_13481_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_13518_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_13619_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_normalize/_13620_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_13652_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
u_normalize/_14174_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_14256_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_14262_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_14328_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/_14350_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_14453_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/_14471_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
u_normalize/_14485_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_14778_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_15237_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_15638_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_normalize/_16357_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_16530_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_16597_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_16623_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_16787_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
u_normalize/_16884_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_17333_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_17656_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/place10376 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11907 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11913 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11919 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place11922 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place11926 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place11930 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place11932 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11936 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11937 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_normalize/place11941 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place11942 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place12017 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place12021 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_normalize/place12026 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place12028 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place12029 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_normalize/place12032 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_normalize/place12035 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_normalize/place12060 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place12089 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place12105 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place12125 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/rebuffer16631 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/_11947_ INVx8_ASAP7_75t_R INVx8_ASAP7_75t_SL
u_region_accum/_11952_ INVx11_ASAP7_75t_L INVx11_ASAP7_75t_SL
u_region_accum/_11978_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_11979_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_11998_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_12062_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_13084_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_15804_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
u_region_accum/_16304_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
u_region_accum/_16305_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_region_accum/_16309_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_region_accum/_16318_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_16325_ OA222x2_ASAP7_75t_L OA222x2_ASAP7_75t_SL
u_region_accum/_16329_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_region_accum/_16330_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_16331_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
u_region_accum/_16336_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_16361_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_16379_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_region_accum/_16381_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_region_accum/_16382_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_region_accum/_16393_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_16408_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_16409_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_16483_ AO31x2_ASAP7_75t_L AO31x2_ASAP7_75t_SL
u_region_accum/_16487_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_16493_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_region_accum/_16494_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_region_accum/_16495_ NOR2x2_ASAP7_75t_L NOR2x2_ASAP7_75t_SL
u_region_accum/_16496_ AND4x2_ASAP7_75t_L AND4x2_ASAP7_75t_SL
u_region_accum/_16507_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_region_accum/_16508_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_region_accum/_16643_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_16680_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_region_accum/_16681_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_region_accum/_16690_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_16801_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_16802_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_16805_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_region_accum/_16809_ OA221x2_ASAP7_75t_L OA221x2_ASAP7_75t_SL
u_region_accum/_16816_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_region_accum/_16817_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_16857_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_region_accum/_16858_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_region_accum/_16861_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_16862_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_16867_ AO31x2_ASAP7_75t_L AO31x2_ASAP7_75t_SL
u_region_accum/_16868_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_region_accum/_16939_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_16940_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_16963_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_region_accum/_16965_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
u_region_accum/_16975_ OA221x2_ASAP7_75t_L OA221x2_ASAP7_75t_SL
u_region_accum/_17024_ OA31x2_ASAP7_75t_L OA31x2_ASAP7_75t_SL
u_region_accum/_17071_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_17209_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_17250_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
u_region_accum/_17287_ AND5x1_ASAP7_75t_L AND5x1_ASAP7_75t_SL
u_region_accum/_17288_ NAND3x1_ASAP7_75t_L NAND3x1_ASAP7_75t_SL
u_region_accum/_17289_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
u_region_accum/_17291_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_region_accum/_17292_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_region_accum/_17293_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_17347_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_region_accum/_17348_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_region_accum/_17352_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_region_accum/_17353_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_region_accum/_17585_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_17586_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_17630_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_region_accum/_17636_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_region_accum/_17677_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_region_accum/_17678_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_17944_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_region_accum/_17945_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_17950_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
u_region_accum/_17953_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_region_accum/_17955_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_region_accum/_22048_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_region_accum/_22527_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_region_accum/_22533_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_region_accum/_22535_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_region_accum/_22536_ OA31x2_ASAP7_75t_L OA31x2_ASAP7_75t_SL
u_region_accum/place10275 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place10371 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_region_accum/place10372 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_region_accum/place10638 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_region_accum/place11022 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_region_accum/place11023 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_region_accum/place11024 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_region_accum/place11629 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_region_accum/place11630 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_region_accum/place11639 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place11640 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_region_accum/place11641 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_region_accum/place11643 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_region_accum/place11646 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place11650 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_region_accum/place9522 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_close/_23144_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_region_close/_26783_ NOR2x2_ASAP7_75t_L NOR2x2_ASAP7_75t_SL
u_region_close/_26789_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
u_region_close/place9472 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_region_close/place9473 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
