Ulysses-MCR runs
================

Each row is one flow run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold) after the last repair of the stage reached,
from the flow's own timing with placement parasitics unless the stage says
otherwise. Area is the placed design area (cells and macros). Overflow and DRC
count are blank until global and detailed routing run.

=====  ===================================  ==========  =========  =========  =========  ========  ======  ==========
Run    Change                               Stage       WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC     Area (um2)
=====  ===================================  ==========  =========  =========  =========  ========  ======  ==========
r0     first full RTL, NUM_VF 128           placement   +3.5       0          -10.7
r1     NUM_VF 96, central credit return     placement   -3.7       -42.1      -11.8                        22,885
r2     decrement off the flag OR, 2:1 core  placement   -1.7       -7.1       -12.9                        22,609
r3     stock clock tree, full hold repair   tree        -25        -267       -164
r4     hold repair capped at 10%            global rt.  -8.3       -49.9      -136.8     1,650                23,958
r5     M6 and M7 routing reserve 5%         global rt.  -8.3       -49.9      -136.8     0                    23,958
r6     detailed routing of r5               route, 1st  -8.3       -49.9      -136.8     0         45,201  23,958
r7     planned tree, new placement          global rt.  -7.6       -7.6       -35.0      0         210     23,470
r8     chains by leaf, SRAM clocks on taps  global rt.  -9.4       -9.4       +14.9      0         275     23,179
r9     clock rule of double spacing only    route       -9.4       -9.4       +14.9      0         1       23,179
r9s    whole sign-off run on r9             sign-off    -145.8     -143,694   -19.7      0         728     23,179
r10    repair after global route, 8-row     global rt.  +2.7       0          +14.4      0                 23,415
       grid vias, scan flops sizable
r10    detailed routing of r10              route       +2.7       0          +14.4      0         1       23,415
=====  ===================================  ==========  =========  =========  =========  ========  ======  ==========

Records: ``01-trial-placement.rst`` (r0 to r2), ``02-clock-tree-trials.rst``
(tree settings on r1), ``03-tree-and-global-route.rst`` (r3 to r6),
``04-planned-clock-tree.rst`` (r7 to r9), ``05-repair-after-routing.rst``
(sign-off of r9, the ECO stage on r9, r10). The DRC count
of r6 is the router's markers after its first pass, that of r7 and r8 after
their tenth and that of r9 after its 43rd; none was the last. r9s is the
sign-off run (slack from sign-off's timing, slow and fast corner; DRC count
from the sign-off deck). r10's slack is the flow's after its repair at global
routing, on global-route parasitics; its DRC count is the router's after pass
52, which was not the last. From r7 on, the slack is the flow's after its
repair at the tree stage, since global routing runs no repair.
