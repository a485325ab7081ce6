====================================
Detailed placement with setup repair
====================================

Run full-3 (82,586 cells at synthesis, 16,499 scan flip-flops) reached global
placement with clk_core at -2.40 ns, 133 endpoints failing. The first detailed
placement legalized the guided groups into their regions and stopped, because
the global placer had left builders 4 and 6 far from theirs:

::

   [INFO DPL-0005] Max displacement: +/- 4347 sites horizontally, +/- 147 rows vertically.
   [ERROR DPL-0017] cannot place instance g_region\[4\].u_builder/_13503_.

The stage now legalizes without the guides, repairs slew and setup against
the legal placement, and legalizes again. A first version crashed after that
in ``dbGroup::addInst``, when the guides were put back with members that
repair_timing had removed. Those are now left out.

::

   [INFO RSZ-0099] Repairing 33 out of 165 (20.00%) violating endpoints...
   [INFO RSZ-0059] Removed 283 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   summary 3_2_detail_place clk_core -0.246 -3.708 33 0.130 0.000 0
   summary 3_2_detail_place clk_link 1.486 0.000 0 0.130 0.000 0

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core WNS / TNS (ns)
     - Failing
     - clk_link WNS (ns)
     - Hold WNS at ff (ns)
     - Cells
   * - Global placement and repair
     - -2.40 / -97.8
     - 133
     - +1.67
     - +0.13
     - 96,187
   * - Detailed placement and setup repair
     - -0.246 / -3.71
     - 33
     - +1.49
     - +0.13
     - 96,255

The remaining failing endpoints of clk_core, by their RTL origin:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Path
     - Endpoints
   * - -0.246
     - ``u_frame_control.running`` to itself, through the reduction of the
       eight ``port_idle`` inputs: the loop crosses the die, with 20 wire
       buffers (about 5 ns)
     - 1
   * - -0.21
     - The builder loop: the registered hit row ``a_row`` to
       ``g_entry[j].u_entry.view_join`` in builders 0, 2, 3, 4, 5 and 7
     - 11
   * - -0.18
     - Queue head register ``head[0]`` through the stitch engine's overlap
       compare to the SRAM's ``csb1`` and to ``fetching``, in queues 1, 5
       and 6: the read enable is not registered
     - 11
   * - -0.02
     - Builder 6's ``record_full`` to the packer's ``buffer_write_data``,
       long because builder 6 lies down the right edge
     - 10

Hold at the fast corner is +0.13 ns with ideal clocks, so it says little
before the clock tree. Two slew violations of 0.09 and 0.03 ns are left in
queue 5 and the stitch engine. Nothing here is routed, and every figure
counts the SRAMs by their typical view with 10% derate.
