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
clocks). Hold, overflow and DRC figures need the clock tree and routing, which
no run has reached yet.

===== ======== ============ ========= =========== ====== ========= ====== ============ ==========
Run   Commit   Stage        WNS (ps)  TNS (ps)    Hold   Overflow  DRC    Cells        Area (um2)
===== ======== ============ ========= =========== ====== ========= ====== ============ ==========
r01   37faefd  synthesis    --        --          --     --        --     164,127      30,032
r02   37faefd  placement    -352.7    not kept    --     --        --     164,113      32,761
r03   ec18dc5  placement    -256.8    -14,717     --     --        --     148,216      30,924
r04   b6f1ae6  placement    -168.6    -5,525      --     --        --     148,549      30,978
r05   6a3956d  placement    +3.0      0           --     --        --     149,159      31,446
===== ======== ============ ========= =========== ====== ========= ====== ============ ==========

Cells are those of the synthesized netlist. Area is the design area that
OpenROAD reports after placement (cells, taps and macros), or the synthesized
area with macros for r01.
