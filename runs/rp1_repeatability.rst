.. ============================================================================
.. rp1_repeatability.rst
.. Probe rp1: why a stage gives different databases from the same inputs
.. ============================================================================

==========================================================
rp1 Repeatability of the flow's stages
==========================================================

Release run rel1 did not reproduce run r12, and the records of both runs
placed the first difference at global routing, with its cause not found.
This probe finds where the difference starts and why, and tries a remedy
on the placement and clock tree stages.

Where the runs part
===================

Every stage up to scan wrote the same database in runs r12, r13, rel1,
rel2 and the CI run of commit 11caa26 (``6_scan.odb``, MD5 4ea20eb5...),
and the placement stage's stamp, the hash of its input files and
settings, was the same in all five. The placement stage, at 8 threads in
each, then wrote one of two databases:

=================================== ================== ===================
Run                                 ``7_place.odb``    Mirrored (DPL-0020)
=================================== ================== ===================
r12, r13, CI run of 11caa26         5155f552...        52,059 instances
rel1, rel2                          66022026...        52,058 instances
=================================== ================== ===================

The stage logs are the same line for line up to the detailed placer's
mirroring step (``optimize_mirroring``) and differ from there on: one
instance more or less is mirrored and the HPWL after it differs by 0.1
um. In rel2 the clock tree stage then started from rel1's placement (same
database, same stamp) and again differed from rel1 only from its mirroring
step on (DPL-0020: 55,760 instances against 55,762), so rel2's
``8_cts.odb`` differs from rel1's. Run rel1's first difference at global
routing was therefore the placement's.

Cause
=====

OpenROAD's mirroring step keeps the nets' boxes in a hash map keyed by the
net's address and sorts them by HPWL alone, so boxes of equal HPWL keep
the order of their addresses (OpenROAD pull request "dpl: make
optimize_mirroring deterministic", which adds a tie-break by net id; the
same request lists other containers ordered by address, in the resizer
among them). The kernel randomizes the address space of each process
(``/proc/sys/kernel/randomize_va_space`` is 2 on the build machine), so
the order, and with it the written database, can change from one run to
the next with the same inputs and the same thread count.

Remedy tried
============

The placement stage (``flow/place.tcl``) was run on rel2's ``6_scan.odb``
at 4 threads, in build folders of its own, with the randomization off for
the process (``setarch x86_64 -R``) and without:

====================================================== ==================
Run of the placement stage                             ``7_place.odb``
====================================================== ==================
a, randomization off                                   b1fb9735...
b, randomization off                                   b1fb9735...
c, randomization on                                    5155f552...
d, randomization off, another checkout and build path  b1fb9735...
====================================================== ==================

With the randomization off the stage wrote the same database three times,
from two checkout paths and two build folder paths. Run c, at 4 threads,
wrote r12's database from its 8-thread run, so this stage's result did
not follow the thread count here.

The clock tree stage (``flow/cts.tcl``) was run twice on probe a's
placement with the randomization off, at 4 threads, and the two databases
differed, again from the mirroring step on (DPL-0020: 55,767 and 55,765
instances). Its threads allocate memory in their own order before that
step, so the heap's layout differs even at fixed addresses. A copy of the
stage without its mirroring step, run twice side by side with the
randomization on, wrote the same database both times:

====================================================== ==================
Run of the clock tree stage, on probe a's placement    ``8_cts.odb``
====================================================== ==================
e, randomization off                                   10c26425...
f, randomization off                                   480848ed...
g, no mirroring step, randomization on                 95bd03e3...
h, no mirroring step, randomization on                 95bd03e3...
====================================================== ==================

So the mirroring step is what varies, and a process that only reads the
database and mirrors, with the randomization off, allocates in one order.
``make FLOW_REPEATABLE=1`` runs every OpenROAD stage under ``setarch -R``
and the mirroring steps of the placement and clock tree stages in a
process of their own after each stage (``flow/mirror.tcl``); the stage's
reports then describe the placement before mirroring. The stamps hash the
runner, so switching the setting builds every stage again. The default
stays off, so that the flow that built runs r14 and rel2 still mirrors
inside each stage.

``make cts FLOW_REPEATABLE=1 FLOW_THREADS=4`` was then run in two clean
checkouts of the change at different paths, side by side, each with an
empty build folder (synthesis to the clock tree):

============ ================== ================== ======================
Checkout     ``7_place.odb``    ``8_cts.odb``      Mirrored (DPL-0020)
============ ================== ================== ======================
first        ffbe1653...        f4006714...        52,060 and 55,768
second       ffbe1653...        f4006714...        52,060 and 55,768
============ ================== ================== ======================

Both wrote the same databases. The first attempt of this pair failed at
the placement stage, because the new script was not yet in the checkouts
(STA-0340, cannot open ``flow/mirror.tcl``); the placement databases that
it had written before the mirroring step were the same in both
(3f3ddf2c...).

Not run: the stages after the clock tree with the setting on (global and
detailed routing, the ECO), a whole ``make signoff FLOW_REPEATABLE=1``
twice from empty build folders, and sign-off of a build with the setting
on. The pull request named above lists the resizer, and the OpenROAD
issue "Global route non-determinism in sky130hd/microwatt" global
routing, as other places where an order can follow addresses; the setting
takes the randomization away from them, but their threads may still vary
the heap.
