# ECO round 1 at 1,111 ps: instance, old cell, new cell.
# Written by eco/vt_swap.tcl (make eco), sorted by instance; make eco fails when a rebuilt round differs.
place13543 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place13607 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place13609 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13684 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13689 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13701 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place13731 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place13732 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place13734 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13736 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place13752 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place13753 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13767 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place13770 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13774 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_07244_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_07285_ AND4x2_ASAP7_75t_L AND4x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_07298_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_07353_ OR3x2_ASAP7_75t_L OR3x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_07443_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_07587_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_07986_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_08445_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_08485_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_08603_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_08737_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_08781_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_08844_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10611_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10617_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10623_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place14307 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place14316 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place14321 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place14346 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place14361 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place14379 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place14398 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/rebuffer14985 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_06169_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_06331_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_06339_ INVx3_ASAP7_75t_L INVx3_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_06378_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_06382_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_06626_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_06981_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_07285_ AND4x2_ASAP7_75t_L AND4x2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_07302_ OA221x2_ASAP7_75t_L OA221x2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_07319_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_07821_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_07986_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_08702_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_08781_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_08977_ AO222x2_ASAP7_75t_L AO222x2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_09888_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_10575_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_10611_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_10617_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14175 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14176 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14181 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14183 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14192 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14208 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14227 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14229 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14230 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14246 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14283 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14296 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14297 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14303 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_06169_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_06331_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_06339_ INVx3_ASAP7_75t_L INVx3_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_06379_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_06382_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_06450_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_06735_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_06981_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_07285_ AND4x2_ASAP7_75t_L AND4x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_07298_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_07353_ OR3x2_ASAP7_75t_L OR3x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_07402_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_07595_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_07821_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_08485_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_08607_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_08737_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_08781_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_08844_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_10575_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_10730_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_10741_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_10778_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place12314 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place12315 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place13029 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place14046 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place14053 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place14055 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place14057 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place14059 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place14063 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place14065 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place14080 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place14108 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place14130 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place14157 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_06080_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_06706_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_06981_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07075_ INVx4_ASAP7_75t_L INVx4_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07271_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07285_ AND4x2_ASAP7_75t_L AND4x2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07298_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07319_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07329_ AOI22x1_ASAP7_75t_L AOI22x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07595_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07821_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_08485_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_08605_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_08650_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_08781_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_08835_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_09888_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_10575_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_10583_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_10730_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_10741_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_10778_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place13905 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place13931 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place13933 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place13937 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place13938 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place13951 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place14010 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place14018 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/u_out_queue/place11619 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/u_weights/_5309_ NAND3x1_ASAP7_75t_L NAND3x1_ASAP7_75t_SL
u_frame_ctrl/_2121_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2122_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2123_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2125_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2126_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2131_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2132_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2133_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2134_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2141_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2144_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2149_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2217_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2220_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2222_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2229_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2232_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2237_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2253_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2257_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2258_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2293_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2308_ INVx3_ASAP7_75t_L INVx3_ASAP7_75t_SL
u_frame_ctrl/_2580_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2583_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2584_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2585_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_labeler/_18514_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_mask/_3026_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_mask/_3463_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
u_mask/_3751_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_09243_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09244_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09245_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09246_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09283_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09302_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_09325_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_10081_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10213_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_10291_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_normalize/_10486_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_10529_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10571_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10626_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10633_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_10689_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
u_normalize/_10783_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_10790_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_10792_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
u_normalize/_10879_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_11028_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_11030_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_normalize/_11062_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_11069_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_11093_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_11135_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
u_normalize/_11187_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_11236_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_11258_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_11946_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_normalize/_11948_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_11954_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_11958_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_normalize/_11975_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_11988_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_12141_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_normalize/_12142_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_12309_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_12310_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_12311_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_12312_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_12327_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_12376_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_12442_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_12460_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_12461_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_12465_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_normalize/_12481_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_12482_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_12483_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_normalize/_12484_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
u_normalize/_12485_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_12486_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_12487_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_normalize/_12490_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_12516_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_12517_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_normalize/_12532_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_normalize/_12534_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_12539_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
u_normalize/_12540_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_12560_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL
u_normalize/_12561_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_12565_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_12566_ AO31x2_ASAP7_75t_L AO31x2_ASAP7_75t_SL
u_normalize/_12569_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_normalize/_12570_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_normalize/_12572_ OA31x2_ASAP7_75t_L OA31x2_ASAP7_75t_SL
u_normalize/_12576_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_12579_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_normalize/_12580_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/_12634_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_normalize/_12635_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
u_normalize/_12771_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_12864_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/_12865_ OA31x2_ASAP7_75t_L OA31x2_ASAP7_75t_SL
u_normalize/_12867_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_12868_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_12869_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_12870_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
u_normalize/_12871_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
u_normalize/_12885_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_12887_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_12888_ AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL
u_normalize/_12889_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
u_normalize/_13191_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_13321_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_13594_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/_13619_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_normalize/_13620_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_14242_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
u_normalize/_14328_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/_14350_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_14450_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
u_normalize/_14453_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/_14466_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
u_normalize/_14631_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/_14778_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_15192_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_16357_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_16530_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_16621_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_16628_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_normalize/_16813_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
u_normalize/_16821_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_normalize/_16882_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_16884_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_17321_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_17324_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_17465_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_normalize/_17656_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_normalize/place11423 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11926 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place12657 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place13530 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place13533 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place13539 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place13544 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place13547 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place13549 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_normalize/place13559 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place13640 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_normalize/place13647 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place13648 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place13650 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place13655 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place13662 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place13730 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place13772 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/rebuffer22629 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/_11940_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_11955_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_11996_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_12001_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_region_accum/_12056_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_region_accum/_12153_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_accum/_12906_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_region_accum/_13401_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_13800_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL
u_region_accum/_13931_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_region_accum/_13965_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_region_accum/_14485_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
u_region_accum/_14515_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_14826_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_region_accum/_14830_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_region_accum/_14893_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_16144_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
u_region_accum/_16402_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_region_accum/_16443_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_region_accum/_17122_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_17209_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
u_region_accum/_17258_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_17709_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_region_accum/_20317_ AND5x1_ASAP7_75t_L AND5x1_ASAP7_75t_SL
u_region_accum/_21563_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_22169_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_region_accum/place11845 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place11881 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place12171 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place12609 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_region_accum/place12610 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place13264 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_region_accum/place13265 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_region_close/_20196_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_close/_20257_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_close/_21724_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_region_close/_21727_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_region_close/_21771_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_close/_21863_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
u_region_close/_23038_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_close/_23062_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_close/_23081_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_close/_23137_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_region_close/_26773_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_region_close/place11220 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_region_close/place13160 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_region_close/place13577 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_region_close/place13580 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_close/place13589 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_region_close/place13590 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
