P1: first placement at LANES = 1
================================

The flow ran synthesis, floorplan, scan, global and detailed placement with repair (``make place``, 4 threads) on
the RTL of the working tree after T1, with LANES = 1 and the single paired tone lane.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Synthesized cells, area, flops
     - 124,310 cells, 16,636 um2, 20,510 flops
   * - Outline (54% over the L)
     - H 220.32 um, W 440.64 um, 53.7% of the L
   * - After placement (slow corner, ideal clocks)
     - WNS -883.5 ps, TNS -2,620 ns, 7,991 failing endpoints
   * - Hold (fast corner, ideal clocks)
     - -22.4 ps (not repaired before the clock tree)
   * - Cells and area after repair
     - 132,025 cells, 19,612 um2, SLVT 1.6% of cells
   * - Run time
     - synthesis 104 s, floorplan 125 s, scan 20 s, global placement 321 s, repair and detailed placement 2,159 s
   * - Floorplan and scan check
     - ``scripts/check_floorplan.tcl`` passes every item (outline, utilization, empty notch, macros, pins, layers,
       16 chains)

The worst path, from the report of ``report_checks`` at the slow corner:

.. code-block:: text

   Startpoint: u_ru_ram[1].rdata[3]$_DFFE_PP_
   Endpoint: u_reg_core.irq$_SDFF_PP0_
   (SDFHx1) u_ru_ram[1].rdata[3]/QN -> INVx3 -> BUFx12f x3 (wire to the east arm) -> OA21x2 -> OA31x2 x6 ...
            -> AO21x2 -> BUFx12 x3 -> AND4 ... -> OR4x1 -> AO221x2 -> u_reg_core.irq/D
   -883 slack (VIOLATED)

   u_phasor_fetch.u_runs.entries[150]$_DFF_P_/D   884.40 1737.07 -852.66 (VIOLATED)

Diagnosis. The paths are the RTL's, not the floorplan's. The per-RU error sum reads RU bank 1, adds 64 bits,
detects saturation and raises the error event into the interrupt in one cycle, and the adder came out of ABC as a
chain of OA31 gates (the default ABC script maps adders as ripple chains). The RU macros sit at the far end of the
southeast arm, so three wire buffers come first. Wide unpipelined selects in the run queue of ``phasor_fetch`` and
the bundle queue of ``result_out`` drive 400 to 450 loads each. The repair stage itself took 36 minutes, much of it
in ``repair_design``.

Fix. Register the RU bank read data and the sum's carry in separate stages and raise the saturation event a cycle
later; turn the wide queue selects into registered head entries; map adders with ABC's speed script. The target of
a slack better than -47 ps at placement is not met in this run.

The placed layout is in layout_p1_placed.png (macros dark, standard cells coloured by unit).
