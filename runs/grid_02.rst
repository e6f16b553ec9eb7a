grid-02: power grid with an M7 mesh
====================================

The first grid (route-01, fix-01) joined its M8 and M9 mesh to the M5 straps by via stacks through M6 and M7. Each
stack stood on a 1.54 um tall M6 pad, which broke M6.W.2 (98 markers) and V7.M7.EN.1 (59), and the stacks were the
only way down from M9, so the drop reached 11.2% on VDD and 14.2% on VSS at accumulator bank 3, on the east edge::

    Worstcase IR drop: 9.95e-02 V
    Percentage drop  : 14.21 %

The new grid in ``flow/pdn.tcl`` keeps the rails and the M5 and M6 straps at 5.4 um, and adds M7 straps (0.544 um)
under M8 and M9 straps (1.6 um), all three at 10.8 um with VDD and VSS 5.4 um apart. Each layer is joined to the one
above where their straps cross, with the V6 and V7 arrays at 0.08 um cut pitch and V8 at 0.114 um, since pdngen
otherwise spaces cuts by the LEF's minimum. The macros keep their own M5 straps, which the core's M6 straps join and
M7 now crosses. The M7 straps take 9.9% of the layer over the core.

Two trials judged the grid before the full rebuild, on the scripts of commit 14f8b31:

* DRC. The grid was laid on the floorplan database (macros and tap cells, no placed cells), streamed by the flow's
  GDS step, and checked with ``signoff run --only drc`` in two drawn sets of 87 windows. Neither set has a marker on
  any metal or via layer. Every marker lies in the front-end layers at the core's west edge (x = 2.1 um), where the
  database's unplaced cells sit in that trial, and ``gds/cells`` fails for the same reason.
* IR drop. The grid was laid on fix-01's routed database in place of the old one, and the signoff command's own drop
  script for that run (same instance powers and resistances, fed over every M9 pin) was run on it:

.. list-table::
   :header-rows: 1

   * - rail
     - first grid (fix-01)
     - new grid on the fix-01 database
   * - VDD
     - 11.2% (78.3 mV)
     - 1.29% (9.0 mV)
   * - VSS
     - 14.2% (99.5 mV)
     - 1.23% (8.6 mV)

The second trial overlaps the new M7 straps with fix-01's signal wires, so it says nothing of routing or DRC. Both are
judged in run clean-01, which builds the block with this grid from a clean checkout.
