# ECO round 1 at 1,111 ps: instance, old cell, new cell.
# Written by eco/vt_swap.tcl (make eco), sorted by instance; make eco fails when a rebuilt round differs.
hold16152 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
place10496 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place11404 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place11407 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place11423 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place11424 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place11425 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place11426 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place11444 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place11469 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
place11471 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place11481 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place11483 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
rebuffer16011 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_frame_ctrl/_2454_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2474_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2479_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2482_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2483_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2486_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2490_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2563_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2565_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2567_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2575_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2576_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2581_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2590_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2599_ INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
u_frame_ctrl/_2601_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2602_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2604_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2682_ INVx3_ASAP7_75t_R INVx3_ASAP7_75t_SL
u_frame_ctrl/_2683_ INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
u_frame_ctrl/_2943_ INVx3_ASAP7_75t_R INVx3_ASAP7_75t_SL
u_frame_ctrl/_2945_ INVx3_ASAP7_75t_R INVx3_ASAP7_75t_SL
u_frame_ctrl/_2949_ INVx3_ASAP7_75t_R INVx3_ASAP7_75t_SL
u_frame_ctrl/_2954_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2958_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_mask/_2947_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
u_mask/_3031_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_mask/_3141_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_mask/_3264_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_mask/_3271_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_mask/_3279_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_mask/_3407_ NOR3x1_ASAP7_75t_L NOR3x1_ASAP7_75t_SL
u_mask/_3635_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_mask/_3648_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
u_mask/_3650_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
u_mask/_4358_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_mask/_4401_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_mask/_4403_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_mask/_4404_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_mask/_4407_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_mask/_4446_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_mask/_4551_ OA221x2_ASAP7_75t_L OA221x2_ASAP7_75t_SL
u_mask/_4567_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_mask/_4568_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_mask/_4654_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
u_mask/_4655_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_mask/_4779_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_mask/_4785_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_mask/_4882_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
u_mask/place10413 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_mask/place10415 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_mask/place10506 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_mask/place9346 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/_09243_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09262_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09267_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09268_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09301_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09302_ INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
u_normalize/_09303_ INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
u_normalize/_09319_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_normalize/_09320_ INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
u_normalize/_09326_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09340_ INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL
u_normalize/_09341_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_10075_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10204_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
u_normalize/_10291_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_normalize/_10612_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10789_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
u_normalize/_10879_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_10938_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10943_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_11153_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_normalize/_11236_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_11258_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_11265_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
u_normalize/_11922_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_11923_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_11947_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_11952_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_11975_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_11988_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_11989_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_12136_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_normalize/_12139_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_12561_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_13213_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_normalize/_13321_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_13594_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/_13619_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_normalize/_13620_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_14173_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_14450_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
u_normalize/_14471_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
u_normalize/_14501_ AO31x2_ASAP7_75t_L AO31x2_ASAP7_75t_SL
u_normalize/_14631_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/_14778_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_15856_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_normalize/_16821_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_normalize/_17325_ AOI22x1_ASAP7_75t_L AOI22x1_ASAP7_75t_SL
u_normalize/_17333_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_17368_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_17465_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_normalize/_17501_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_normalize/_17656_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/_18066_ INVx3_ASAP7_75t_L INVx3_ASAP7_75t_SL
u_normalize/_18067_ INVx8_ASAP7_75t_R INVx8_ASAP7_75t_SL
u_normalize/place10029 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11257 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place11265 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11272 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_normalize/place11274 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place11282 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place11283 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place11286 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11357 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place11359 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_normalize/place11361 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place11370 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_normalize/place11379 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place11448 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11459 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place9775 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/rebuffer16013 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_region_accum/_11952_ INVx8_ASAP7_75t_L INVx8_ASAP7_75t_SL
u_region_accum/_11994_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_region_accum/_11997_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_11998_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_12021_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_region_accum/_12100_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_12102_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_12116_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_region_accum/_12387_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
u_region_accum/_12390_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_12391_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_region_accum/_12510_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_12511_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_12603_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_region_accum/_12676_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
u_region_accum/_12686_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_12687_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_region_accum/_12691_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
u_region_accum/_12694_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_region_accum/_12805_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_12814_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_region_accum/_12815_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
u_region_accum/_12820_ AO31x2_ASAP7_75t_L AO31x2_ASAP7_75t_SL
u_region_accum/_12907_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_region_accum/_12911_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL
u_region_accum/_13117_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_region_accum/_13125_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_region_accum/_13126_ AOI22x1_ASAP7_75t_L AOI22x1_ASAP7_75t_SL
u_region_accum/_13141_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_region_accum/_13142_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_13147_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_region_accum/_13152_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
u_region_accum/_13153_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_13161_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
u_region_accum/_13164_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_region_accum/_13166_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_region_accum/_13167_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_13168_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_13175_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_region_accum/_13176_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_13183_ OA31x2_ASAP7_75t_L OA31x2_ASAP7_75t_SL
u_region_accum/_13184_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
u_region_accum/_13195_ AND5x1_ASAP7_75t_L AND5x1_ASAP7_75t_SL
u_region_accum/_13201_ AND5x1_ASAP7_75t_L AND5x1_ASAP7_75t_SL
u_region_accum/_13202_ AND5x1_ASAP7_75t_L AND5x1_ASAP7_75t_SL
u_region_accum/_13203_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_region_accum/_13205_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_region_accum/_13206_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_13207_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_region_accum/_13208_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_13328_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_region_accum/_13344_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_region_accum/_13347_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_region_accum/_13374_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_region_accum/_13488_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
u_region_accum/_13534_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_13592_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
u_region_accum/_14625_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_15089_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_region_accum/_15902_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
u_region_accum/_15903_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
u_region_accum/_15959_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_region_accum/_15960_ OA221x2_ASAP7_75t_L OA221x2_ASAP7_75t_SL
u_region_accum/_15961_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_region_accum/_15991_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_region_accum/_16230_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_region_accum/_16268_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_16269_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_region_accum/_16306_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_16307_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_16308_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_16309_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_region_accum/_16317_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_region_accum/_16318_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_16328_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
u_region_accum/_16329_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_region_accum/_16330_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_16331_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
u_region_accum/_16336_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_16361_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_16379_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_region_accum/_16381_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_region_accum/_16382_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_region_accum/_16385_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_region_accum/_16389_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_16393_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_16403_ AO31x2_ASAP7_75t_L AO31x2_ASAP7_75t_SL
u_region_accum/_16405_ AO31x2_ASAP7_75t_L AO31x2_ASAP7_75t_SL
u_region_accum/_16483_ AO31x2_ASAP7_75t_L AO31x2_ASAP7_75t_SL
u_region_accum/_16487_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_16493_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_region_accum/_16494_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_region_accum/_16495_ NOR2x2_ASAP7_75t_L NOR2x2_ASAP7_75t_SL
u_region_accum/_16496_ AND4x2_ASAP7_75t_L AND4x2_ASAP7_75t_SL
u_region_accum/_16497_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_region_accum/_17350_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_region_accum/_17353_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_region_accum/_17405_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_region_accum/_17480_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_region_accum/_17812_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_region_accum/_21805_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_region_accum/place10013 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_region_accum/place10020 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_region_accum/place10021 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_region_accum/place10395 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place10960 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place10961 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_region_accum/place10962 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_region_accum/place10967 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_region_accum/place10971 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_region_accum/place10972 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_region_accum/place10975 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_region_accum/place10977 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_region_accum/place8960 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place8978 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place8987 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place9142 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_region_accum/place9143 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_region_accum/place9144 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_region_accum/place9174 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place9190 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place9718 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_region_accum/rebuffer16009 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_close/_17646_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_close/place11310 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
