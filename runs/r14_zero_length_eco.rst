r14: first layout change of release 1.3
=======================================

Run r14 is the first run of ``make eco-layout``: the change of release 1.3
(a zero-length frame is neither checked nor translated, ``ID`` revision
``0x02``) wired from spare cells on the routed database of release 1.2. It
ran on the r13 build folder, whose final DEF has release 1.2's SHA-256
``9dfb935b...``, with ``flow/eco.tcl`` as committed in the run's commit. It
does not close timing, so it is a step on the way and not a release.

Two faults of the script stopped the first attempts. It looked for the
flops by glob patterns, but the database keeps the escapes of the brackets
in its names (``u_decide.stage_length\[3\]\[0\]$_DFFE_PP_``), so it now takes
a name by its literal prefix. The spare cells and their tie nets are
``dont_touch``, which bars a change of their pins (ODB-0370), so the script
lifts it on each spare and net that it changes and puts it back on the nets.

Result
------

The script used 21 spare cells (twelve gates of the zero detect, the scan
flop ``spare_13_06_sdfhx1_0`` for the flag, five gates on the status bits
and the first page's hit, and the two revision ties) and cut or joined 51
nets, among them the leaf clock net ``clknet_leaf_255__026848_`` and the
chain net of ``u_key_check.check_status[1]``, whose wires were routed again
with the others. The router left no marker and ``check_wiring`` no fault.
The router's total wire length is 1,527,748 um (the sign-off measured
1.5273e6 um on release 1.2). The final DEF
has SHA-256 ``875e1bcb9f4aac60c3839eafcf8b2418f3d93c83b8212a5af94598c17ccf02e5``.

=================================== ================ =================
figure (flow timer, six scenes)      release 1.2      r14
=================================== ================ =================
setup, worst                        +14.2 ps         -118.6 ps
hold, worst                         +5.5 ps          +4.0 ps
router markers                      0                0
=================================== ================ =================

The worst path starts at the new flag flop and ends in
``u_ctx_file.bursts[14][4]`` at SS in ``func``::

   0.0  345.1 ^ spare_13_06_sdfhx1_0/CLK (SDFHx1_ASAP7_75t_L)
 163.0  508.1 ^ spare_13_06_sdfhx1_0/QN (SDFHx1_ASAP7_75t_L)
 118.7  626.9 ^ spare_13_06_ao22x1_0/Y (AO22x1_ASAP7_75t_L)
  53.8  680.7 ^ remap26650/Y (AND4x1_ASAP7_75t_SL)
  ...
       1052.7   data arrival time
       -118.6   slack (VIOLATED)

The flag is driven by a spare flop of unit drive with six loads, the scan
input of its neighbour among them, and it reaches the status gates through
an AO22 of unit drive, where release 1.2 drove the decision from the
``SDFHx4`` of ``check_status[1]``. The 282 ps from the flag's clock pin to
the gate's output are the cost. The next run must buffer the flag with the
spare buffers and place each status gate at its loads, or gate the status
one stage earlier, where it has slack.

The script also still moves the hold path of ``first_hit``: its hold mux
lies six cells behind the flop (through three inverters of the repair), past
the four levels that the script searches, so that flop would load the forced
value in a cycle with no header (design review Z1). The equivalence proof of
the changed netlist, the netlist runs of ``zero_length``, the scan check and
the sign-off were not run on r14.

A later ``frozen`` run of the release 1.3 sign-off on r14 (``--only``, with
r14's 51 nets as exceptions) found the base layers, pins, pin order and
outline unchanged and no cell added, removed, moved or resized, with 55
nets rerouted: the 51 of the script and four neighbours that the router
moved by a via (``_040776_``, ``net31093``, ``net13746`` and ``net26008``).
Its ``equiv`` and ``rtl`` checks failed against the patched RTL of r15's
form, as expected for a change that gates the registers' outputs.
