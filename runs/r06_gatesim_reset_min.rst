r06: the final netlist in reset_min
===================================

The sign-off's gate-level run of r06 (``c67c66b``) fails ``reset_min`` on the
final netlist for seeds 1 to 3 and the all-ones start, and passes on the
synthesized netlist. The first failing check of seed 1::

   BENCH FAIL at 20065.071 ns: translation request changed before it was accepted
   BENCH FAIL at 20065.071 ns: completion changed before it was accepted
   ...
   BENCH FAIL at 20258.101 ns: capture trigger 0 moved the write channel 1 times, expected 2
   BENCH FAIL at 20318.101 ns: capture trigger 1 moved the write channel 0 times, expected 2
   BENCH FAIL at 20378.101 ns: capture trigger 2 moved the write channel 0 times, expected 2

Cause
-----

The random start is not the cause. The sign-off's own builds of both
netlists were run again with every register starting at zero
(``+verilator+rand+reset+0``). The final netlist fails at the same 20,065.071
ns with 11 failed checks, and the synthesized netlist passes.

Every failure falls in the scan shift and capture near the end of
``reset_min``. The first capture check at 20,258.1 ns puts the start of the
shift at about 20,048 ns, so ``test_se`` is high from 20,048 to 20,148 ns, or
ten ``scan_clk`` edges. The handshake failures at 20,065 to 20,145 ns all lie
in that window. The synthesized netlist has no scan flops (23,525
``DFFHQN`` flops), so in shift its registers keep running their own logic on
``scan_clk``, as in the RTL. In the final netlist, 23,511 of the flops are
``SDFH`` scan flops, and the shift loads each one from its chain
predecessor. The translation request's valid flop is an example:

============ ===================================================================
pin          source in ``6_final.v``
============ ===================================================================
cell         ``u_miss.xlt_req_valid$_SDFFE_PP0P_``, ``SDFHx1_ASAP7_75t_L``
``SI``       ``u_miss.slot_qp[5][17]$_DFFE_PP_`` (``QN``), a data flop without reset
``SE``       ``test_se`` through the repair buffer ``rebuffer7573``
``CLK``      four tree buffers (``clkbuf_leaf_4``, ``clkbuf_4_4_0``,
             ``clkbuf_5_14__f``, ``clkbuf_leaf_257``) below the rx controller
============ ===================================================================

The shift therefore raises and changes ``xlt_req_valid``, ``xlt_req_data``,
``cpl_valid`` and ``cpl_data`` from whatever the chains hold. The
testbench's handshake rules for the translation request and the completion
(``rpe_tb_rules``) stay armed while ``scan_active`` is set, though the host
model turns its own rules off in scan modes. The capture check expects the
write data that waited before the shift to move twice per trigger. That
holds only if the shift leaves the functional state in place, which is true
of the RTL and the synthesized netlist and never true of a stitched one. The
three completions reported as matching no open frame in the all-ones run
(20,408.8 to 20,410.2 ns) are the shifted ``cpl_valid`` still high during the
three ``rx_clk`` edges that the reset synchronizer takes to assert.

The failure is neither a race in the zero-delay clock tree nor a fault of the
layout. The scan swap and stitching (``2_1_scan`` and ``2_3_stitched``) work
as intended, and the equivalence proof and ``make scan-shift`` cover them.
The cause lies in the testbench, which applies a shift that only the final
netlist performs. The sign-off's "same seed" was not the same start either.
Its flattened netlists name each flop's state ``_sNNNNN_0``, numbered
differently in the two, and the simulator draws the random start from the
variable's name. The two netlists therefore started from different states at
every seed.

Fix
---

The fix is in the testbench, which this run did not change. The
translation-request and completion rules in ``rpe_tb_rules`` should be
disabled while ``scan_active`` is set, as the host model's rules already are.
The completion monitor should ignore ``cpl_valid`` from the shift until the
next reset has acted. The capture check (two write-channel moves per
trigger) is valid only where the shift keeps the state, so it should run on
the RTL and the synthesized netlist. On a stitched netlist, the check could
instead be served by a capture with ``test_mode`` high and no shift, or by a
pattern shifted in and out. No change to the flow or to the sign-off
configuration is called for. The pending entry stays until the testbench is
changed.

Comparison tool and what was not run
------------------------------------

A lock-step comparison of the two netlists was started for this run. It put
the final netlist into the testbench as ``dut`` and bound the synthesized one,
renamed, onto the same inputs. Every flop and clock gate of both was to start
from a bit drawn from its instance name and a seed, and all 23,545 registers
and clock gates and the 38 memory outputs were to be compared 1 ps after
every edge of the four clocks.

The model of both netlists verilated in about 8 minutes. Its C++ build spent
over three hours on the precompiled header (39 MB of model header, 427 MB
``.gch``) and was stopped at the time limit before any model file compiled.
The compare script was never finished and has been removed from the
repository, together with its scripts for tracing a register's fan-in and for
tying the scan enables low. The lock-step comparison and the run of the final
netlist with the scan enables tied low (the planned after-case) were not run.
Nor was a run in the team's four-state simulator. The diagnosis rests on the
sign-off's own builds run from a zero start, on the timing of the failures
against the testbench's shift window, and on the netlist trace above.

================================= ================ ================
run (sign-off builds, reset_min)  synthesized      final
================================= ================ ================
seed 1, 2, 3 and all ones         PASS             FAIL (9 to 13)
all zero                          PASS             FAIL (11)
================================= ================ ================

Fix outcome
-----------

The testbench was changed in ``7392d29``. ``reset_min`` now gives its three
host capture triggers with ``test_mode`` high and no shift before them, and
each must still move the write channel exactly twice. The shift follows as a
step of its own: ten ``scan_clk`` edges with a trigger rising in them, in
which the host outputs may change only at ``scan_clk`` rises, and after which
they must not change until ``test_mode`` falls. A reset of every domain
follows. The translation-request and completion rules are off in scan modes.
From the shift until that reset has ended, the agent and the completion sink
take no handshake and the unknown-output rules are off as well.

The sign-off's gate-level run on the netlists of r08 (output folder
``/var/cache/rpe-build/tbfix/gatesim``) took 1,120 s with four jobs::

   FAIL  gatesim      24 of 25 items passed, 1120 s
           fail pending/final/test=reset_min*: nothing fails under the pending row rpe:gatesim:final/test=reset_min*: remove the row

Every run passes on both netlists from seeds 1 to 3 and from all ones, so
the pending row is removed. The same run without the row (output folder
``/var/cache/rpe-build/tbfix/gatesim2``) took 1,034 s::

   PASS  gatesim      24 of 24 items passed, 1034 s

On the final netlist, a copy of the testbench that printed its
counts found two moves for each trigger and changes at all ten ``scan_clk``
rises of the shift. Before the reset, ``cpl_valid`` was high at 117
``rx_clk`` edges (119 from all ones) and ``xlt_req_valid`` at 186 (188), none
of which the testbench took.

================================= ================ ================
run (sign-off builds, reset_min)  synthesized      final
================================= ================ ================
r06, seeds 1 to 3 and all ones    PASS             FAIL (9 to 13)
r08, seeds 1 to 3 and all ones    PASS             PASS
r08, the eleven other runs        PASS             PASS
================================= ================ ================

The all-zero start was not run again, and the lock-step comparison was never
run.
