===========================
The rtl check of run full-5
===========================

In the sign-off of run full-5 the ``rtl`` check did not prove 7,662 of
16,986 registers, while ``equiv`` proved the final netlist equal to the
synthesized one and the gate-level bench passed. The check's ``points.txt`` lists 7,648
registers that differ, all of them in the eight builders, 14 unmatched
registers in ``u_packer`` and ``u_framer``, and 79 registers of the RTL with
no partner:

::

   differs registers g_region[0].u_builder.a_block_above[1]
   unmatched registers u_packer.write_pointer_gray[8]
   only in the RTL: g_region[0].u_builder.a_block_above[0]

The 79 are spread over all eight builders and the two pointers. They are
``a_block_above[0]`` in each builder, 64 bits of ``link_slot`` that the RTL
loads with a constant one, five ``record_word`` bits and
``write_pointer[8]`` and ``read_pointer[8]``. The verdict comes from the
check's proof. Its random runs are used only when every open point is
undecided, and the report of full-5 has no item for them.

Cause
=====

Synthesis merges two registers that load the same value. In each builder
``a_block_above[0]`` and ``a_block_below[0]`` both take the inverse of
``a_row_next[3]`` (``rtl/hcl_builder.sv``, lines 214 and 215), and the final
netlist keeps one flip-flop for both:

::

   sky130_fd_sc_hd__sedfxtp_1 \g_region[0].u_builder/a_block_below[0]$_DFFE_PP_  (...
       .Q(\g_region[0].u_builder/a_block_above[0] ),

In the same way ``reserved[1]`` of ``g_right`` loads what ``post_flush``
loads (lines 893 and 899), and so does that of ``g_left``. The packer's
``write_pointer[8]`` and the framer's ``read_pointer[8]`` equal the top bits
of their Gray copies. In builders 3, 5, 6 and 7 the ``record_word`` bits
that carry the ones of the region number are equal to each other.

The check is meant to pair such registers by their behaviour, and on the
packer, the framer or builder 7 alone it does. On builder 0 alone it first
takes ``g_right.reserved``, ``pick``, ``last_entry`` and ``last_position``
for recoded state machines. The code tables that it learns for them clash, for
instance an RTL ``reserved`` of 1 against 0 in the netlist, and it still
proves over the states that these tables allow. In such a state the RTL's
``room`` is 0 and the netlist's is 1, so ``b_load`` differs. Every register
that ``b_load`` enables then differs too, such as the skid buffer, the
entries, the ghosts and the record register. ``a_block_above[1]`` is one of
them. Its data pin matches line 215, and its enable ``DE`` is
``net1390``, a buffered ``nand(a_valid, ~b_load)``, which is line 211.
Builder 7 has no ``g_right``. Its registers differ only in the whole block,
and that path was not traced.

Scan, the clock controllers and the test-mode reset bypass play no part.
The reproduction below has none of them.

Reproduction
============

A scratch project held the four builder sources as RTL and builder 0's
module from full-5's ``1_synth.v`` as the netlist, turned into a DEF by
OpenROAD. ``signoff run --only rtl,equiv`` on it gave:

::

   FAIL  rtl          3 of 5 items passed, 60 s
           fail outputs: 1 of 139 outputs differ from the RTL: record_data[62]
           fail registers: 988 of 1284 registers' next states differ from the RTL: a_block_above[1], ...
           note: 3 registers of the RTL have no partner: link_slot[126], link_slot[62], a_block_above[0]

ABC's ``dprove`` on a miter of the same RTL and module, both starting from
zeros, found them equal in 57 s ("Networks are equivalent"). A planted change,
``count_stall`` fed from ``discard``, failed it in the first frame. The
difference is therefore the command's, and ``signoff/pending`` carries it as
a ``tool:`` row.

Fix
===

``flow/canonicalize.tcl`` sets ``keep`` on every flip-flop cell once the
sources are read. It is ORFS's ``SYNTH_CANONICALIZE_TCL`` in
``flow/config.mk`` and part of the synthesis stage's hash in ``mk/flow.mk``.
Yosys then merges no two registers, and it still removes flip-flops that are
constant or unread. Run synth-keep synthesized the unchanged RTL with it. It
has 29 more flip-flops, which are the 14 ``reserved[1]``, the eight
``a_block_above[0]``, five ``record_word`` bits and the two pointer bits.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flip-flops
     - Area with macros (um2)
   * - full-5, ``1_synth.v``
     - 16,601
     - 2,522,810
   * - synth-keep
     - 16,630
     - 2,524,896

The table gives the ``rtl`` check before and after the fix. The two
whole-block runs on synthesized netlists read them from a DEF, through a
copy of the project's configuration whose ``files`` name that DEF, so they
have no scan. On full-5's netlist the check's ``points.txt`` equals that of
the sign-off line for line. On synth-keep its only failure was the row in
``signoff/pending``, under which nothing failed. Builder 7 ran with
``REGION`` set to 7 in the scratch copy of its source.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Registers
     - Verdict
   * - full-5 sign-off
     - full-5, final
     - 7,662 of 16,986 not proved
     - open under the pending row, 5,203 s
   * - builder 0 alone
     - full-5, ``1_synth.v``
     - 988 of 1,284 differ
     - fail, 60 s
   * - builder 0 alone
     - synth-keep
     - 1,236 of 1,236 proved
     - pass, 31 s
   * - builder 7 alone
     - full-5, ``1_synth.v``
     - 1,263 of 1,263 proved
     - pass, 49 s
   * - builder 7 alone
     - synth-keep
     - 1,240 of 1,240 proved
     - pass, 30 s
   * - whole block
     - full-5, ``1_synth.v``
     - 7,662 of 16,986 not proved
     - open under the pending row, 4,399 s
   * - whole block
     - synth-keep
     - 16,604 of 16,604 proved, 59 of 59 outputs, 458 of 458 macro inputs
     - every item passes, 439 s
   * - whole block
     - full-16, ``5_1_global_route.odb``
     - 17,267 of 17,267 proved, 59 of 59 outputs, 458 of 458 macro inputs
     - every item passes, 463 s

A layout netlist
================

The check was run on the global-routed database of run full-16 (RTL of
commit 30f697f, synthesis that keeps every flip-flop), with
``signoff run --only rtl -j 3`` on a copy of the configuration whose
``odb`` entry names that database. Every item passed in 463 s, with the
scan enable held at 0::

   PASS  rtl          6 of 6 items passed, 463 s
           note: compared only with scan_en = 0
           note: nothing fails under the pending row lavalier_hcl:rtl:registers
           in signoff 1.6d: remove the row if its fault is mended

The pending row is removed. The check has not yet run on a detailed-routed
or final netlist of this RTL. Those differ from the global-routed one by
the scan-chain end swaps of the detailed-route stage and by the ECO stage's
sizing, buffers and diodes.
