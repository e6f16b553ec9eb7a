# ECO round 1 at 1,111 ps: instance, old cell, new cell.
# Written by eco/vt_swap.tcl (make eco), sorted by instance; make eco fails when a rebuilt round differs.
hold13238 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
place10046 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place10883 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place11697 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place11701 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place11888 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place9874 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
rebuffer12967 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_apply/u_out_queue/_7830_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_apply/u_out_queue/_7874_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_apply/u_out_queue/place9779 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_apply/u_out_queue/place9953 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_frame_ctrl/_2560_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2575_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2580_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2583_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2584_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2589_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2592_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2596_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2597_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2600_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2706_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_3026_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/place12496 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_labeler/_18667_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_mask/_2925_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_mask/_2949_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
u_mask/_3141_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_mask/_3320_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_mask/_3645_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_mask/_3650_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
u_mask/_4190_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_mask/_4210_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_mask/_4226_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_mask/_4263_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_mask/_4264_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_mask/_4358_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_mask/_4401_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_mask/_4403_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_mask/_4404_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_mask/_4407_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_mask/_4440_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_mask/_4446_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_mask/_4456_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
u_mask/_4458_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_mask/_4499_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL
u_mask/_4538_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_mask/_4551_ OA221x2_ASAP7_75t_L OA221x2_ASAP7_75t_SL
u_mask/_4557_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_mask/_4603_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_mask/_4654_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
u_mask/_4655_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_mask/_4658_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_mask/_4779_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_mask/_4785_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_mask/place9510 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_mask/place9759 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/_09264_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09267_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09299_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_normalize/_09301_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09305_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09324_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09327_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_10054_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10075_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10204_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
u_normalize/_10215_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_normalize/_10608_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_10612_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10620_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_10722_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10789_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
u_normalize/_11180_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_normalize/_11187_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_11196_ OA31x2_ASAP7_75t_L OA31x2_ASAP7_75t_SL
u_normalize/_11236_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_11239_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_11265_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
u_normalize/_11272_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_11989_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_12139_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_12143_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_12561_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_12771_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_13191_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_13479_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_13550_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_normalize/_13555_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_normalize/_13594_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/_13619_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_normalize/_13620_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_14257_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_14350_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_14466_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
u_normalize/_14471_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
u_normalize/_14485_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_14501_ AO31x2_ASAP7_75t_L AO31x2_ASAP7_75t_SL
u_normalize/_14773_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_normalize/_14778_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_16358_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_16521_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_16530_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_16531_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_16788_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_normalize/_16821_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_normalize/_16884_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_17333_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_17368_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_17656_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/place11686 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place11694 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place11705 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place11711 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_normalize/place11792 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_normalize/place11793 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place11794 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place11795 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place11797 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11798 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place11801 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_normalize/place11803 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place11805 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_normalize/place11873 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place11894 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11896 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place11898 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11911 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11926 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/_11998_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_12045_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_region_accum/_12911_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL
u_region_accum/_14944_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_14949_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_14950_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_region_accum/_14952_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_region_accum/_14956_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_14957_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_15025_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_15028_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_region_accum/_15031_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_15032_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_15036_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_15101_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_15109_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_15190_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_15191_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_region_accum/_15193_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_15194_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_15195_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_region_accum/_15198_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_region_accum/_15199_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_15200_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_region_accum/_15209_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_15214_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_15219_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_15220_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_region_accum/_15222_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_15226_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_15227_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_region_accum/_15245_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
u_region_accum/_15274_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_15295_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_15469_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_15471_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_15472_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_15528_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
u_region_accum/_15627_ OA31x2_ASAP7_75t_L OA31x2_ASAP7_75t_SL
u_region_accum/_15689_ OA31x2_ASAP7_75t_L OA31x2_ASAP7_75t_SL
u_region_accum/_15690_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
u_region_accum/_15702_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_region_accum/_15737_ AND5x1_ASAP7_75t_L AND5x1_ASAP7_75t_SL
u_region_accum/_15758_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_region_accum/_15759_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_region_accum/_15760_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL
u_region_accum/_16566_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_region_accum/_16622_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_region_accum/_16626_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_region_accum/_17287_ AND5x1_ASAP7_75t_L AND5x1_ASAP7_75t_SL
u_region_accum/_21130_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_22075_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_region_accum/place11416 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_region_accum/place11418 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_region_accum/place9425 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place9491 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_region_accum/place9594 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_close/_17467_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_region_close/_23347_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
u_region_close/_23348_ NOR3x1_ASAP7_75t_L NOR3x1_ASAP7_75t_SL
u_region_close/_23365_ NOR3x1_ASAP7_75t_L NOR3x1_ASAP7_75t_SL
u_region_close/_23378_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_region_close/_23411_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_close/_23414_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_close/_23774_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_region_close/place11720 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
