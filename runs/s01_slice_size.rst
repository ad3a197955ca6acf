======================================
Slice size and the tracker depth (S01)
======================================

The first synthesis of the whole slice at the slow corner counted the cells
for three tracker depths of the accepted range. Registers are kept by name,
so the count includes every register of the RTL.

.. list-table::
   :header-rows: 1

   * - TRACKER_DEPTH
     - Cells
   * - 16
     - 28,114
   * - 32
     - 31,065
   * - 48
     - 35,098

The planned size is 25,000 cells at a depth of 32. No depth reaches it, and 16
comes nearest, so ``TRACKER_DEPTH`` is 16. A rerun of the synthesis script at
16 (commit 8fbd4f2) gave 27,956 cells, 8,308 registers and 6,835.5 um2
including the SRAMs::

    cells 27956
    registers 8308
    area 6835.520

The merge buffer costs most: the flip-page compare over 32 entries (about
2,000 cells), the tag read multiplexer (about 1,450) and the age matrix
(about 1,800). The register count is 8,308 against the plan's estimate of
5,400 scan flops, which is what made the first slice outline too small
(run S02).
