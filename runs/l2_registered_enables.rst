L2: the final RTL with registered clock-gate enables, through the tree
=====================================================================

L2 ran ``make cts`` at 12 threads in a clean clone of eb8178d (every RTL correction, the phasor-table fix included,
and the registered enables of 7f00267) from an empty build folder on 2026-12-29, beside the landing checks. Later
commits up to the landing change tests, documents and run records only, so they change no stage input. It was
started again once the phasor-table fix was merged; its first start, on 3263da7, was stopped in placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
     - Result (slack at SS, mode func)
   * - Synthesis
     - 145
     - 611
     - 135,262 cells, 18,698.41 um2, 23,821 flops
   * - Floorplan, scan, global placement
     - 54, 12, 148
     - 1,369, 778, 2,655
     -
   * - Placement with repair
     - 1,275
     - 1,967
     - 0.0 ps (ideal clocks, TNS 0.0), hold -22.2 ps at FF before the tree, 144,753 cells
   * - Clock tree with repair
     - 748
     - 3,215
     - -23.4 ps (TNS -77.2 ps), hold +9.7 ps at FF, 155,206 cells, SLVT 4.5% of cells. L1 read -109.2 ps there

No gate copy's enable is among the misses after the tree: the registered enables moved those paths to flop inputs
clocked at the leaves. The worst path now ends at ``en_acc_q/D``. It starts at the input port ``tone_port[0]``
(330 ps of input delay) and runs through the next value of the frame-active flag, then an OR of the accumulators'
terms::

  tone_port[0]                  input, 350.0 clock latency + 330 input delay
  ... 13 levels: st_frame_active_next, en_acc's OR
  en_acc_q/D                    1206.3
  en_acc_q/CLK                  290.2 + 941, setup -28 uncertainty
  slack                         -23.4

Global route, where run S9 gained 0.5 ps and L1 21 ps from repair, was started and then stopped when the
working session ended, so whether this path closes there is not known. If it does not, the cause is the port's
input delay ahead of the next-value term: the accumulators and the results unit take no work in the first cycle of a
frame, so their registers could take the frame-active flag itself, with the bench's assertion to show it.

.. image:: layout_l2_tree.png

Tree database of L2 (``make picture``): macros dark, standard cells coloured by unit.
