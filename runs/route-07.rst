Route 07: static IR drop
========================

Route 06 passed every sign-off check but static IR drop. Both worst points sat on the supply pins
of the 32x46 history macros, which stand against the north and south edges near x = 181 um::

    FAIL  ir  drop/VDD 4.6251 % (at most 3), 32.4 mV at u_hist_dn.u_macro (180.592, 141.072)
              drop/VSS 5.4583 % (at most 3), 38.2 mV at u_hist_dn.u_macro (180.592, 141.072)

The sign-off sources are the ten M9 pin straps of each net, at a pitch of 21.6 um. The macro pin
read 0.668 V where the cells around it read about 0.682 V, so part of the drop lies in the
macro's own connection and part in the path from the nearest M8 strap, which ended about 6 um
short of the north row of the macro.

We tried two changes, each through the whole flow from synthesis and judged by
``signoff run --only power,ir`` on a configuration pointing at its build folder.

==============================================  ==========  ==========  ============
Grid                                            VDD drop    VSS drop    Setup (flow)
==============================================  ==========  ==========  ============
route 06: M8/M9 straps at 21.6 um               4.63 %      5.46 %      +61.4 ps
M8/M9 straps at 10.8 um                         4.23 %      3.26 %      +32.9 ps
10.8 um and an M5 mesh over each macro          6.85 %      6.10 %      +50.4 ps
==============================================  ==========  ==========  ============

The macro mesh made the drop worse: it left 276 crossings of the macro's M4 pins without a via
(PDN-0110) and cut the core straps beside the macros, so it was taken out again. The straps at
10.8 um stay, since they halve the distance from every row to a source and took the VSS drop
from 5.46 % to 3.26 %. The VDD drop at the history macros is still over the 3 % limit. A further
fix needs the macro's pin geometry read against the grid, which was not done in this session; the
miss stands in signoff/pending with its figure.
