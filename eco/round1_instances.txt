# ECO round 1 at 1,111 ps: instance, old cell, new cell.
# Written by eco/vt_swap.tcl (make eco), sorted by instance; make eco fails when a rebuilt round differs.
place13392 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
place13405 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
place13407 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
place13415 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13460 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
place13552 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13558 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13597 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13598 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13599 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
place13601 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13603 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13604 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place13605 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13606 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
place13614 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place13615 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
place13637 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/_214_ NAND2x2_ASAP7_75t_L NAND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_05645_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_05719_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_06957_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_07125_ NAND2x2_ASAP7_75t_L NAND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_07237_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_07285_ AND4x2_ASAP7_75t_L AND4x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_07298_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_07402_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_07587_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_07821_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_08486_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_08529_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_08606_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_08690_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_08737_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_08781_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_08844_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_08977_ AO222x2_ASAP7_75t_L AO222x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_09888_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10575_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10577_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10578_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10579_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10580_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10581_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10582_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10611_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10617_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10623_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10741_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10742_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10743_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10744_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10745_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10746_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10757_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10765_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10770_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10777_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10778_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10779_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10809_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10810_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10813_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/_10815_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place11173 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place12909 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place14103 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place14104 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place14111 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place14135 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place14144 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place14151 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/place14212 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[0\].u_pixel/rebuffer14769 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_05719_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_05871_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_06168_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_06340_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_06735_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_07285_ AND4x2_ASAP7_75t_L AND4x2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_07298_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_07329_ AOI22x1_ASAP7_75t_L AOI22x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_07595_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_07821_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_07986_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_08505_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_08605_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_08640_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_08748_ OR2x2_ASAP7_75t_L OR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_08761_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_08781_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_08993_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_09084_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_09261_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_09348_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_09888_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_10575_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_10617_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_10778_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/_10779_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place12883 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place13977 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place13982 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place13987 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place13995 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place13999 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14020 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14022 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14023 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14057 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/place14061 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[1\].u_pixel/rebuffer14751 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_05719_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_06080_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_06148_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_06169_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_06626_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_06735_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_06940_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_07285_ AND4x2_ASAP7_75t_L AND4x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_07298_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_07320_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_07324_ OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_07329_ AOI22x1_ASAP7_75t_L AOI22x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_07595_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_07821_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_07986_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_08570_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_08572_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_08737_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_08761_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_08781_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_08977_ AO222x2_ASAP7_75t_L AO222x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_09888_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_10575_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_10576_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_10735_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_10778_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/_10779_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place11324 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place13853 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place13861 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place13872 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place13892 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place13916 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/place13948 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/rebuffer21327 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/rebuffer21359 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[2\].u_pixel/rebuffer21432 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_05719_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_06168_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_06169_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_06642_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_06706_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_06735_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_06981_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07125_ NAND2x2_ASAP7_75t_L NAND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07244_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07271_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07285_ AND4x2_ASAP7_75t_L AND4x2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07302_ OA221x2_ASAP7_75t_L OA221x2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07329_ AOI22x1_ASAP7_75t_L AOI22x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07595_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07673_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07821_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_07918_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_08530_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_08531_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_08567_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_08572_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_08607_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_08701_ NOR3x1_ASAP7_75t_L NOR3x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_08844_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_09084_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_09888_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_10575_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_10576_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_10741_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_10778_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/_10779_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place11234 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place12831 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place13736 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place13764 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place13807 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place13825 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/gen_pixel\[3\].u_pixel/place13827 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_apply/u_out_queue/place11393 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_apply/u_out_queue/place11402 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_apply/u_out_queue/place11428 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_apply/u_out_queue/place11432 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_apply/u_out_queue/place11446 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_apply/u_weights/u_column_queue/place10986 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_frame_ctrl/_2929_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2930_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2931_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2933_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2937_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2938_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_2939_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2940_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2942_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_2944_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_3012_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_3019_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_3026_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_3062_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_3063_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_3065_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
u_frame_ctrl/_3101_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
u_frame_ctrl/_3382_ INVx3_ASAP7_75t_R INVx3_ASAP7_75t_SL
u_normalize/_09862_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_normalize/_10023_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
u_normalize/_10215_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_normalize/_10218_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_10602_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
u_normalize/_10612_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10613_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10655_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
u_normalize/_10789_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
u_normalize/_10794_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_10879_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_10939_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_10987_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_11038_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_normalize/_11054_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_11093_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_11115_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_11117_ XOR2x2_ASAP7_75t_L XOR2x2_ASAP7_75t_SL
u_normalize/_11236_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_11989_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_11991_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_12016_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_12024_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_12081_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
u_normalize/_12082_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_normalize/_12083_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_12084_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_normalize/_12085_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
u_normalize/_12089_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_12098_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_12127_ OA31x2_ASAP7_75t_L OA31x2_ASAP7_75t_SL
u_normalize/_12134_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_12136_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_normalize/_12141_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_normalize/_12142_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_12143_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_12517_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_normalize/_12771_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
u_normalize/_12772_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_12775_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
u_normalize/_12776_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL
u_normalize/_12777_ AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_SL
u_normalize/_12779_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_13321_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_13619_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_normalize/_13620_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_14258_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_14262_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_14350_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_14471_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL
u_normalize/_14773_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_SL
u_normalize/_14778_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/_15856_ AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_SL
u_normalize/_15859_ AOI221x1_ASAP7_75t_L AOI221x1_ASAP7_75t_SL
u_normalize/_16462_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_16523_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_16581_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_normalize/_16688_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
u_normalize/_16788_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_normalize/_16821_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL
u_normalize/_17375_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
u_normalize/_17472_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
u_normalize/place10859 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place10860 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place11738 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place13399 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_normalize/place13404 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place13416 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place13421 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_normalize/place13493 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place13495 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place13497 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place13502 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_normalize/place13506 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place13507 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place13510 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place13511 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_normalize/place13513 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
u_normalize/place13548 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place13574 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place13587 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_normalize/place13611 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place13620 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/place13634 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_normalize/rebuffer21341 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/_12056_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_region_accum/_12104_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
u_region_accum/_12299_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_12309_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_12697_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
u_region_accum/_14841_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL
u_region_accum/_16211_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_accum/_17011_ NAND3x1_ASAP7_75t_L NAND3x1_ASAP7_75t_SL
u_region_accum/_17027_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_region_accum/_17379_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
u_region_accum/_17647_ AO211x2_ASAP7_75t_L AO211x2_ASAP7_75t_SL
u_region_accum/_17709_ AOI211x1_ASAP7_75t_L AOI211x1_ASAP7_75t_SL
u_region_accum/_18508_ OR5x1_ASAP7_75t_L OR5x1_ASAP7_75t_SL
u_region_accum/_20832_ INVx3_ASAP7_75t_R INVx3_ASAP7_75t_SL
u_region_accum/place11689 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_region_accum/place11699 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place11703 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place11705 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_region_accum/place12431 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place13089 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_region_accum/place13090 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place13092 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_region_accum/place13104 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
u_region_accum/place13107 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
u_region_accum/place13116 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
u_region_accum/place13117 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
u_region_close/_22198_ AND3x2_ASAP7_75t_L AND3x2_ASAP7_75t_SL
u_region_close/_29169_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_close/_29181_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
u_region_close/_32604_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
u_region_close/_32743_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
u_region_close/_32789_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
