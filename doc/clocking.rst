========================
Clocks, resets and modes
========================

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Setup / hold uncertainty
     - Root
   * - clk_core
     - 12.0 ns
     - Chip PLL
     - 0.36 / 0.05 ns
     - ``u_occ_core``, top centre beside the pin
   * - clk_link
     - 10.0 ns
     - Serializer PLL
     - 0.30 / 0.05 ns
     - ``u_occ_link``, bottom beside the pin
   * - pclk
     - 50 ns
     - Control domain
     - 1.0 / 0.05 ns
     - ``u_pclk_mux`` beside the pin
   * - scan_clk
     - 50 ns
     - Test port
     - 1.0 / 0.05 ns
     - Reaches the three root muxes

The three functional clocks are asynchronous to each other. Every crossing
goes through ``hcl_sync`` or is held data qualified by a synchronized
handshake, and is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``. No generated clock is
created at the controllers.

Resets
======

Each domain has its own active-low reset pin. ``hcl_reset_sync`` samples the
pin with two flip-flops on the domain's clock, so the domain enters reset at
the second rising edge after the pin falls and leaves it at the second rising
edge after the pin rises. Assertion is synchronized as well as release, so no
register that feeds the output buffer or a FIFO pointer changes between clock
edges. The clock of a domain must run while its reset is applied. In test
mode the synchronizer is bypassed and the pin drives the domain's reset
directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_core_n``
     - Builders, queues, stitch engine, packer, frame control, core counters
       and snapshots, core side of the handshakes; every port's ``ready`` is low
     - Output buffer contents, write pointer and its synchronizer
     - 16 clk_core cycles
   * - ``rst_link_n``
     - Framer (its open frame is dropped), link counters and snapshots
     - Output buffer contents, read pointer and its synchronizer
     - 16 clk_link cycles
   * - ``presetn``
     - APB registers, APB side of the handshakes
     - The core's control values
     - 4 pclk cycles
   * - ``rst_core_n`` and ``rst_link_n`` together
     - All of the above and both FIFO pointers
     -
     - Both low together for 16 cycles of each clock

The minimum lengths cover the two synchronizer stages, the pipelines that
each reset clears, and the handshake that an APB reset can interrupt: the core
side sees the request fall within three core cycles and the acknowledge falls
within three more APB cycles, both inside the APB reset.

After power-up all three resets must first be applied together, with all
clocks running, for the longest of the minimum lengths, because the FIFO
pointers hold no defined value until both the core and the link domain have
been in reset together. They may then be released in any order. A core reset
and a link reset that overlap must either overlap for the minimum joint length
or not at all.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - func
     - 0
     - 0
     - clk_core, clk_link, pclk
   * - shift
     - 1
     - 1
     - scan_clk at every scan flip-flop through the three root muxes; clk_core
       and clk_link at the controllers' own flip-flops
   * - capture
     - 1
     - 0
     - clk_core and clk_link through their controllers; scan_clk for the pclk
       domain

Clock controllers
=================

Each ``hcl_occ`` passes its functional clock in func mode and ``scan_clk`` in
shift mode. In capture mode, after ``scan_en`` falls and has passed a
two-flip-flop synchronizer on the functional clock, a controller whose domain
``capture_domain`` selects opens a latch-based clock gate for exactly two
cycles of its functional clock: a launch pulse and a capture pulse, both of
full width. The gate stays closed until ``scan_en`` rises and falls again. The
controller's own flip-flops run on the free functional clock and are not on a
scan chain.

Tester rules
------------

- ``test_mode`` and ``capture_domain`` are static during a test.
- ``scan_en`` changes only while ``scan_clk`` is low. Because the controllers'
  gates are closed whenever ``scan_en`` changes, the root muxes never switch
  on a high input.
- ``scan_clk`` stays low while a capture is in progress, from the fall of
  ``scan_en`` until 8 cycles of the slower functional clock later.
