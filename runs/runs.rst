.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

===========
Run table
===========

Each run below is recorded in a file of this folder with its reports and the
cause and fix that followed. Slack figures are for core_clk at SS after
placement (estimated wire parasitics, 5% OCV, 30 ps uncertainty, ideal
clocks) up to r05, and after repair with propagated clocks for r06 (the
clock tree, placement parasitics) and r07 (global routing, estimated wire
parasitics) and the routed r07 row (OpenRCX parasitics of the final stage).
Hold is the worst hold slack at FF or SS with 5 ps uncertainty, and DRC is
the detailed router's violation count at its end.

===== ======== ============ ========= =========== ====== ========= ====== ============ ==========
Run   Commit   Stage        WNS (ps)  TNS (ps)    Hold   Overflow  DRC    Cells        Area (um2)
===== ======== ============ ========= =========== ====== ========= ====== ============ ==========
r01   37faefd  synthesis    --        --          --     --        --     164,127      30,032
r02   37faefd  placement    -352.7    not kept    --     --        --     164,113      32,761
r03   ec18dc5  placement    -256.8    -14,717     --     --        --     148,216      30,924
r04   b6f1ae6  placement    -168.6    -5,525      --     --        --     148,549      30,978
r05   6a3956d  placement    +3.0      0           --     --        --     149,159      31,446
r06   6a3956d  clock tree   -32.1     -33.1       +2.5   --        --     149,159      32,038
r06   a2243bc  clock tree   -1.3      -1.6        -0.4   --        --     149,158      32,055
r07   a2243bc  global route -0.02     -0.02       +4.3   0         --     149,158      32,140
r07   a2243bc  routed       -18.32    -843.1      -6.53  0         0      149,158      32,250
r08   a2243bc  sign-off     -18.32    --          -6.53  --        0      149,158      32,250
r09   fd59304  ECO on r08   -12.52    --          +5.80  --        0      149,158      32,375
r10   6c7137a  placement    +28.8     0           --     --        --     148,452      31,618
r10   6c7137a  clock tree   +19.41    0           -4.78  --        --     148,452      32,290
r10   6c7137a  global route +1.58     0           -5.10  0         --     148,452      32,513
r10   6c7137a  routed       -25.8     --          -15.4  0         0      148,452      --
r10   6f79ae9  ECO routed   +0.89     0           +3.70  0         0      148,452      32,843
r10   6f79ae9  sign-off     pass      --          pass   --        0      148,452      32,843
rb1   94b95ee  ECO repair   +6.6      0           +8.0   --        --     149,158      --
r11   3c0545f  placement    +28.8     0           --     --        --     148,452      31,618
r11   3c0545f  clock tree   +1.84     0           +3.00  --        --     148,452      32,283
r11   3c0545f  global route +2.09     0           +0.09  0         --     148,452      32,413
r11   3c0545f  routed       -21.2     --          -14.7  0         0      148,452      --
r11   3c0545f  ECO routed   +3.1      0           +1.0   0         0      148,452      32,817
r11   3c0545f  sign-off     +4.27     --          +1.04  --        0      148,452      32,817
rb2   77fe004  B ECO on r10 -12.2     --          +3.2   --        0      148,452      33,732
r12   7dff57f  placement    +29.7     0           --     --        --     148,452      31,617
r12   7dff57f  clock tree   +17.99    0           +3.00  --        --     148,452      32,254
r12   7dff57f  global route +7.37     0           +1.71  0         --     148,452      32,380
r12   044754e  ECO routed   -2.5      --          +1.9   0         0      148,452      32,811
r12   c0582c2  swap         +4.6      0           +1.9   --        0      148,452      32,811
r12   c0582c2  sign-off     +4.60     --          +1.94  --        0      148,452      32,811
rb3   f4d3e29  B ECO on r12 -10.8     --          +6.2   --        0      148,452      33,956
rb3   f4d3e29  B swap       +6.5      0           +6.2   --        0      148,452      33,956
rb3   f4d3e29  B sign-off   +8.52     --          +6.19  --        0      148,452      33,956
rb4   c9a9a46  B reroute    --        --          --     --        stop   148,452      --
r13   5479947  clock tree   +4.01     0           -6.32  --        --     148,452      32,227
r13   5479947  global route +8.05     0           +0.36  0         --     148,452      32,359
r13   5479947  ECO routed   -12.2     --          -4.8   0         0      148,452      32,745
r13   5479947  swap         -0.1      --          -4.8   --        0      148,452      32,745
rel1  e4a522f  placement    +29.7     0           --     --        --     148,452      31,617
rel1  e4a522f  clock tree   +17.99    0           +3.00  --        --     148,452      32,254
rel1  e4a522f  global route +5.65     0           +1.75  0         --     148,452      32,382
rel1  e4a522f  ECO routed   +0.5      0           -0.6   0         0      148,452      32,826
rel1  09106f7  swap         +7.5      0           +0.4   --        0      148,452      32,826
rel1  09106f7  sign-off     +5.62     --          +0.40  --        0      148,452      32,826
rel1  09106f7  B ECO rel1   -2.6      --          +5.8   --        0      148,452      33,973
rel1  09106f7  B swap       +5.7      0           +5.8   --        0      148,452      33,973
rel1  09106f7  B sign-off   +5.68     --          +5.81  --        0      148,452      33,973
r14   a809aec  ECO routed   +2.5      0           -1.3   0         0      148,452      32,826
r14   73fe9fd  swap         +2.5      0           +0.1   --        0      148,452      32,826
r14   cade1ea  sign-off     +2.48     --          +1.86  --        0      148,452      32,826
r14   cade1ea  B ECO on r14 -21.3     --          +3.9   --        0      148,452      33,995
r14   cade1ea  B swap       +2.2      0           +3.9   --        0      148,452      33,995
r14   cade1ea  B sign-off   +2.17     --          +3.89  --        0      148,452      33,995
rel2  11caa26  placement    +29.7     0           --     --        --     148,452      31,617
rel2  11caa26  clock tree   +17.99    0           +3.00  --        --     148,452      32,254
rel2  11caa26  global route +7.37     0           +1.71  0         --     148,452      32,380
rel2  11caa26  ECO routed   -7.0      --          +0.9   0         0      148,452      32,815
rel2  11caa26  swap         +4.3      0           +0.9   --        0      148,452      32,815
rel2  11caa26  sign-off     +4.27     --          +0.94  --        0      148,452      32,815
rel2  11caa26  B ECO rel2   -13.3     --          +5.5   --        0      148,452      33,967
rel2  11caa26  B swap       +3.4      0           +5.5   --        0      148,452      33,967
rel2  11caa26  B sign-off   +3.43     --          +5.55  --        1      148,452      33,967
rb5   5e7a833  B ECO rb5    -13.3     --          +5.5   --        0      148,452      33,967
rb5   5e7a833  B swap       +3.4      0           +5.5   --        0      148,452      33,967
rb5   5e7a833  B sign-off   +3.43     --          +5.55  --        0      148,452      33,967
rel3  aed5b5a  placement    +29.7     0           --     --        --     148,452      31,617
rel3  aed5b5a  clock tree   +17.99    0           +3.00  --        --     148,452      32,254
rel3  aed5b5a  global route +7.37     0           +1.71  0         --     148,452      32,380
rel3  aed5b5a  ECO routed   -2.8      --          -1.5   --        0      148,452      32,811
rel3  aed5b5a  swap         +4.5      0           +0.6   --        0      148,452      32,811
rel3  aed5b5a  sign-off     +4.48     --          +0.62  --        0      148,452      32,811
rel3  aed5b5a  B ECO rel3   -25.1     --          +5.2   --        0      148,452      33,974
rel3  aed5b5a  B swap       +5.2      0           +5.2   --        0      148,452      33,974
rel3  aed5b5a  B sign-off   +5.19     --          +5.25  --        0      148,452      33,974
rr1   f36cd67  clock tree   +17.94    --          +3.00  --        --     148,452      --
rr1   f36cd67  global route +5.82     --          +0.53  --        --     148,452      --
rr1   f36cd67  ECO routed   -3.9      --          +2.0   --        0      148,452      --
rr1   f36cd67  swap         -3.9      --          +2.0   --        --     148,452      --
r15   f36cd67  placement    +27.6     0           --     --        --     148,452      31,617
r15   f36cd67  clock tree   +16.04    0           +3.60  --        --     148,452      --
r15   f36cd67  global route +5.82     0           +0.53  0         --     148,452      --
r16   cce89ee  placement    +27.6     0           --     --        --     148,452      31,617
r16   cce89ee  clock tree   +16.73    0           +2.30  --        --     148,452      31,991
r16   cce89ee  global route +13.88    0           -1.18  0         --     148,452      32,150
r16   cce89ee  routed       --        --          --     --        0      148,452      --
r17   f8b6549  placement    -28.4     -3,417.3    --     --        --     148,199      31,633
r17   f8b6549  clock tree   -22.44    -22.44      -1.81  --        --     148,199      32,042
r17   f8b6549  global route -7.37     -7.37       -1.24  0         --     148,199      32,218
r17   f8b6549  routed       -12.5     --          -19.0  --        0      148,199      32,218
r17   f8b6549  ECO          -1.2      --          +4.5   --        0      148,199      32,635
r17   e5aad55  swap         +5.2      0           +4.5   --        --     148,199      32,635
r17   e5aad55  sign-off     -0.51     --          +4.53  --        10     148,199      32,635
r18   552d76f  clock tree   -22.44    -22.44      -1.81  --        --     148,199      32,042
r18   552d76f  global route -8.04     -8.04       -1.54  0         --     148,199      32,208
r18   d1d96d8  routed       -8.2      --          -7.0   --        0      148,199      32,208
r18   3678f1e  ECO          -3.6      --          -2.7   --        0      148,199      32,613
r18   3678f1e  swap         +2.6      0           +1.9   --        --     148,199      32,613
r18   3678f1e  sign-off     +2.6      --          +1.87  --        0      148,199      32,613
r19a  24155b4  ECO          -3.5      --          -17.7  --        0      148,199      --
r19a  24155b4  swap         +2.4      0           -7.5   --        --     148,199      --
r19b  a87abd1  ECO          -1.8      --          -27.9  --        0      148,199      32,625
r19b  a87abd1  swap         +4.7      0           -18.8  --        --     148,199      32,625
r20   351cc62  ECO          -6.3      --          -0.1   --        0      148,199      32,614
r20   351cc62  swap         +2.8      0           +0.6   --        --     148,199      32,614
r20   351cc62  sign-off     +2.8      --          +0.64  --        0      148,199      32,614
r21   2c55554  ECO          -11.6     --          +0.5   --        0      148,199      32,615
r21   2c55554  swap         +2.7      0           +0.5   --        --     148,199      32,615
r21   f24d3eb  sign-off     +2.7      --          +0.47  --        0      148,199      32,615
r22   352e8be  placement    -28.4     --          --     --        --     148,199      --
r22   352e8be  clock tree   -22.44    --          -1.81  --        --     148,199      --
r22   352e8be  global route -8.04     --          -1.54  --        --     148,199      --
r22   352e8be  ECO          -11.6     --          +0.5   --        0      148,199      --
r22   352e8be  swap         +2.7      0           +0.5   --        --     148,199      --
r22   352e8be  sign-off     +2.7      --          +0.47  --        0      148,199      --
===== ======== ============ ========= =========== ====== ========= ====== ============ ==========

The r10 sign-off row passes setup and hold in every mode and corner; its
figures are in ``r10_closure.rst``. Run rb1 is the revision B repair on r08's database, with 10 ps of hold
uncertainty and Steiner estimates for the changed nets. Run r11 rebuilt
revision A with the grid fix and the deeper clock tree
(``r11_closure.rst``; its sign-off row fails only the clocks check, on two
scan-in registers), and run rb2 is the whole revision B ECO on r10's
final database with 10 ps of hold uncertainty and 100 ps of max transition
(``rb2_revb_r10.rst``). Run r12 rebuilt revision A from placement with ungated
scan chain ends, raised late clock gates and a threshold-swap stage after
the ECO (``r12_closure.rst``); its sign-off row reads SIGNOFF PASS. Run
rb3 is the revision B ECO on r12's final database (``rb3_revb_r12.rst``);
its sign-off row is the groups frozen, slack, electrical and clocks only,
of which electrical and clocks fail; rb4 rerouted rb3's repair with the
clock wires kept, and the router stopped after its first iteration. Run r13 rebuilt revision A from r12's
placement with a nearer clock source for late gates and stopped at the
swap stage on setup and hold (``r13_tree_trial.rst``).

Run rel1 is Release 1.0, both revisions from an empty build folder by one
``make signoff SIGNOFF_FLAGS=--release`` (``rel1_release.rst``); its
revision A sign-off row fails only the clocks check, and its B rows are the
revision B ECO on rel1's own revision A. Run r14 ran the ECO again on
rel1's routed revision A with port registers moved to the leaf that adds
the least wire (``r14_port_leaves.rst``); its sign-off row reads SIGNOFF
PASS, and so does its revision B row, the ECO with the second slew repair
on r14's revision A. Run rel2 is Release 1.1, both revisions from an
empty build folder by one ``make signoff SIGNOFF_FLAGS=--release`` on
commit 11caa26 (``rel2_release.rst``); its rows are ``signoff run
--release``, and its B sign-off row fails the routing check on one
spacing violation. Probe rp1 (``rp1_repeatability.rst``) finds why a stage
writes a different database from the same inputs. Run rb5
(``rb5_drc_escape.rst``) routed rel2's revision B checkpoint again, first
with another router seed (the same database as rel2's) and then with a
keep-out over rel2's marker; its sign-off row reads SIGNOFF PASS, and its
DRC figure for the ECO row is the fresh check's (0 markers), the router's
count being 0 in rel2 too. Probe ea1, in the same record, ran revision A's
ECO through make in its new steps on rel2's routed revision A. Run rel3
is Release 1.2, both revisions from an empty build folder by one ``make
signoff SIGNOFF_FLAGS=--release`` on commit aed5b5a, with the ECO's fresh
check of its own route (``rel3_release.rst``); its rows are ``signoff run
--release``, and the DRC figure of its ECO rows is the router's count, the
fresh check finding 0 markers in both revisions.

Run rr1 is Release 1.2 tried again from a clean clone of f36cd67 on
another machine with 2.0 GHz cores (``rr1_rebuild.rst``); its figures are
those reported from that run, its placement differed from rel3's, and its
swap stage failed, so it wrote no GDS. Run r15 is a clean build of the
same commit on the build machine with ``FLOW_REPEATABLE=1``, stopped after
detailed routing, the baseline of the clock tree work
(``r15_baseline.rst``). Probe ct1 (``ct1_tree_trials.rst``) built new
clock trees on r15's placement with the clock tree stage alone. Run r16
(``r16_tree_routed.rst``) took commit cce89ee's flow, with the new tree,
from r15's scan database through detailed routing, stopped before the
ECO; its DRC figure is the router's count. Probe ei1
(``ei1_eco_incremental.rst``) tried an ECO route of the changed nets alone
on r15's routed database and was stopped in the router's first iteration.
Probe fp1 (``fp1_unit_regions.rst``) tried placement regions for the
conductance engine at the placement stage on r15's scan database.

Cells are those of the synthesized netlist. Area is the design area that
OpenROAD reports after placement (cells, taps and macros), or the synthesized
area with macros for r01.

Run r22 (``r22_rebuild.rst``) builds run r21's files again from a clean
clone and an empty build folder, gives the same figures at every stage and
reads SIGNOFF PASS (not recorded; its record check passes against r21's
row). Runs r19 to r21 take r18's routed database through the ECO with a step
that mends clock leaves bound by their wire. Run r19 (``r19_clock_split.rst``)
put new buffers below the leaf's own in two trials, whose hold misses the
swap stage could not mend. Run r20 (``r20_clock_clones.rst``) cloned the
leaf's buffer on its branch net; its sign-off row is open on one leaf that
clocks an SRAM. Run r21 (``r21_sram_clock_clones.rst``) gives every SRAM
clock pin its own buffer; its sign-off row is revision A's SIGNOFF PASS
(the second run, after the stale pending row was removed).
Run r18 builds the same RTL again from the clock tree stage with the 96 nm
clock rule, and from the ECO with the SDC read on the extracted parasitics
(``r18_port_reference.rst``); its sign-off row fails only on clock pin slew
at TT (open) and two stale pending rows.
Run r17 is the first clean build of the write-response count fix and of
the section 8 clock tree through the ECO and sign-off (``r17_count_fix.rst``);
its sign-off row is revision A's full run on the layout that the swap stage
of e5aad55 finished, and DRC there is the sign-off deck's marker count.

``signoff.csv`` holds the sign-off figures of both revisions of run r14
as ``signoff run --record`` wrote them. The sign-off ``record`` check holds later runs to it.
