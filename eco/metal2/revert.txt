# The pins that metal revision 2 moves, each back on its net of release
# 1.1.1. Applied to the routed netlist of 1.2 with its spare flops left out,
# it gives 1.1.1's logic outside the changed cone (make ECO=metal1
# equivalence-outside NEXT=metal2).
rewire back output11354 A=net11354
rewire back u_capture.abort_pending_q$_DFFE_PP0P_ D=_35080_
rewire back spare_7_6 A0=spare_7_hi
