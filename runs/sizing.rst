Range comparator count and block area
=====================================

The first synthesis of ``pcl_engine`` (slow corner, 7.69 ns, hierarchy flattened, registers
kept) was repeated at three comparator counts to set ``RANGE_COUNT``.

=============  ======  =========  ======================  ===================
RANGE_COUNT    Cells   Registers  Standard cells (um2)    Estimated slack
=============  ======  =========  ======================  ===================
16             11,283  2,849      not recorded            met
48             18,298  4,165      330,594                 met, +0.04 ns
64             21,261  4,821      384,011                 met, +0.004 ns
=============  ======  =========  ======================  ===================

Each comparator costs about 208 cells on a base of about 7,950, so 64 comparators come nearest
the estimate of 24,000 cells an engine, and 77 would be needed to reach it. The area decides
otherwise. With scan flops (64 um2 in place of 49 um2) the engine's cells take 391,000 um2 at 48
comparators and about 456,000 um2 at 64. At the starting utilization of 62% over the core left
by the five SRAMs (522,825 um2) and their halos (180,965 um2), the partition is
1,404.48 x 970.20 um at 48 and about 1,513 x 970 um at 64, because the SRAM column fixes the
height. Two partitions and a 24.96 um channel then make the block 2,834 um wide at 48 and about
3,051 um at 64. With the 401.94 um spine the block is 6.64 mm2 at 48 and 7.15 mm2 at 64, so 64
breaks the limit of 7 mm2 before the spine grows. 52 comparators would fit at 1.2:1 with
0.06 mm2 to spare, which leaves no room for taller logic bands or a taller spine.

``RANGE_COUNT`` is therefore 48. The top level has 26,447 cells against its estimate of 27,000,
so the block holds 4 x 18,298 + 26,447 = 99,639 synthesized cells and 24 SRAMs, 81% of the
planned 123,000. The remainder is expected from scan, the clock trees and repair buffers, and is
counted again after placement. Nothing was added to reach a size.

Not checked here: timing beyond the synthesis estimate, and the 64-comparator outline, which
was computed and not placed.
