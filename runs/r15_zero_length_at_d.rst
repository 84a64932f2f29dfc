r15: release 1.3's layout change forced at the registers' inputs
================================================================

Run r15 is the second form of ``flow/eco.tcl``, run by ``make eco-layout`` on
the r13 build folder after the script had checked that the frozen design's
final DEF still has release 1.2's SHA-256
(``9dfb935b8d9cc4b16eccb89fd33c375c9eed033e34ef0bf5a0959037b014fc76``).
It meets timing in every scene with the margins of release 1.2.

Where the slack is
------------------

r14 forced the outputs of the key check's status and of the first page's
hit, where the decision reads them. Release 1.2 leaves little there and much
at the registers' inputs. The script now prints both before it changes
anything (flow timer, worst over the six scenes, extracted wires):

=================================== =========== ==================================
register                            D setup     worst load of its output (setup)
=================================== =========== ==================================
``u_key_check.check_status[0]``     +145.9 ps   ``remap26650/C`` +119.0 ps
``u_key_check.check_status[1]``     +132.3 ps   ``remap26650/A`` +91.4 ps
``u_key_check.check_status[2]``     +155.4 ps   ``remap26650/D`` +96.2 ps
``u_key_check.check_status[3]``     +238.9 ps   ``_109260_/A`` +129.3 ps
``u_xlate.first_hit``               +142.7 ps   ``remap27817/A`` +67.2 ps
=================================== =========== ==================================

So the change now goes one stage earlier. A zero-length frame at D1 makes the
status register load ``OK`` and the hit register load 1, through one spare
gate at each D pin, and the strong flops of release 1.2 still drive the
decision. The zero detect reads the length at D1 (``stage_length[3]``) and
the stage's valid bit, so it needs no register of its own, and no flop,
clock net or scan chain is touched. The patched RTL has the same structure
(``zero_length`` at D1 in ``rpe_decide``, overriding the next value of
``check_status`` and ``first_hit``), so that the equivalence proof compares
the two register by register.

Each gate comes from the unused spare of its kind nearest to the cells it
joins, and the flag is buffered apart for the status bit in the east
(``check_status[3]``, 31 um from the others) and for the rest, so that no
unit-drive gate drives loads far apart. Because no output load moves, every
register keeps its own hold path on its output. The script traces each D
cone back to registers, macros and ports (16 to 18 cells) and prints the
load that holds each one, for example ``rebuffer4433/A holds
u_xlate.first_hit and stays on _021950_`` (design review Z1).

Result
------

23 spare cells: twelve NAND2 and NOR2 gates, an AO21 and an AO22 for the
zero detect, two BUFx2 and an INVx2 for the flag, four OA21x2 at the status
bits' D pins, an AO21 at ``first_hit``'s, and the two revision ties. The
script cut or joined 52 nets, none of them a clock or scan net. The router
left no marker and ``check_wiring`` no fault, and the run took 81 s at six
threads. Two more runs gave the same final DEF, SHA-256
``53edd3d59d984e28d7212d1f50e1978decbae6666c65c594fb13ddd025b6dbb3``.

To reach the new pins the router also moved four nets that the script did
not touch, each by a via or a short jog on M1 to M4: ``_000468_``,
``_001805_``, ``_010401_`` and the clock leaf ``clknet_leaf_189__026848_``.
The script compares every other net's wire length and via count before and
after routing and names them (``6_final_moved.txt``), and the sign-off's
``frozen`` check found the same four, 56 nets rerouted in all.

=================================== ============ ============ ============
figure (flow timer)                 release 1.2  r14          r15
=================================== ============ ============ ============
setup, worst of six scenes          +14.2 ps     -118.6 ps    +14.2 ps
hold, worst of six scenes           +5.5 ps      +4.0 ps      +5.5 ps
``check_status[0]`` D setup         +145.9 ps                 +84.5 ps
``check_status[1]`` D setup         +132.3 ps                 +94.8 ps
``check_status[2]`` D setup         +155.4 ps                 +110.3 ps
``check_status[3]`` D setup         +238.9 ps                 +185.9 ps
``first_hit`` D setup               +142.7 ps                 +88.1 ps
router markers                      0            0            0
=================================== ============ ============ ============

The worst and hold figures are those of ``route_report.tcl`` with the port
budgets on the wires (``make eco-route-check``, PASS), and the worst paths
are release 1.2's own (``s_axis_tdata`` into ``u_ingress.held_blocks``). The
status registers' D hold slack rose (``check_status[0]`` +38.6 to +63.8 ps),
and no load that the decision reads lost more than 0.5 ps. The loads on the
registers' own hold paths lost up to 62 ps of setup slack, since their paths
now pass the spare gate, and keep at least +198 ps. The worst new path
runs from ``stage_length[3][8]`` through the zero detect into
``check_status[3]``::

   340.2   u_decide.stage_length[3][8]/CLK
    82.3   u_decide.stage_length[3][8]/QN
    26.9   spare_12_05_nand2x1_0/Y
    34.6   spare_12_05_nor2x1_0/Y
    55.3   spare_11_05_nand2x1_1/Y
    32.3   spare_12_05_ao21x1_0/Y
    94.8   spare_12_05_ao22x1_0/Y
    53.9   spare_15_07_bufx2_0/Y
    29.9   spare_15_07_oa21x2_0/Y
   185.9   slack (MET), func at SS

and the worst of the changed register inputs is still the status path from
the key cache's select, which gained the 42.6 ps of the OA21x2::

   796.2   _141727_/Y (AO32x1)
   825.6   _141728_/Y (INVx1)
   868.2   spare_13_06_oa21x2_0/Y (OA21x2)
    84.5   slack (MET) at u_key_check.check_status[0]/D

Checks of the changed layout
----------------------------

The clock trees are those of release 1.2 (``make eco-check-clocks``): skew,
insertion delay, slew and port skew at every mode and corner differ from
r13's by 0.1 ps at most, since the router moved some neighbours' wires, and
no clock net was cut or joined. Every run of the testbench passes on the
changed final netlist from X with the patched cases, the twelve of the
sign-off and ``zero_length`` (2.000 cycles per frame), and so do the
patched RTL's.

The equivalence proof takes two steps (``make eco-equivalence``). The
patched RTL is EQUIVALENT to its own synthesized netlist (42 s), and that
netlist to the changed final netlist register by register, with each
register paired by its RTL name (94 s). A direct proof of the patched RTL
against the changed netlist ended undecided in every form tried (the frozen
synthesis's stages, the patched one's, both, and the patched netlist added
as a last stage): the stages that guide the proof lead from the RTL to a
netlist other than the one changed. The changed netlist against release
1.2's RTL is NOT-EQUIVALENT (``csr_rdata[1]``, the revision, after 10
frames), and a copy with ``first_hit``'s hold path moved to the flag net
(``ECO_BREAK=hold_path``, netlist only) is NOT-EQUIVALENT register by
register at ``u_decide.dec_pa``, which the moved inverter also feeds.

The floorplan with the spare cells in use marked in yellow is drawn by
``make eco-picture`` (``doc/layout_eco.png``).

Sign-off
--------

The configuration of release 1.3 ran whole on this layout (``make signoff
SIGNOFF_FLAGS=--record`` at ``94028c3``) and ended in SIGNOFF PASS. Its
``frozen`` check read 0 changes to the base layers, pins, pin order and
outline, 0 cells added, removed, resized or moved and 56 nets rerouted, and
``rtl`` proved 23,526 of 23,526 registers' next states of the changed
netlist equal to the patched RTL::

   pass base_layers: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass registers: 23526 of 23526 registers' next states proved equal to the RTL
