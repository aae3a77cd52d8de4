Trial synthesis of the bank and the eviction buffer depth
=========================================================

The bank was synthesized with the project's Yosys script (ASAP7, LVT, RVT and SLVT, slow corner)
at each eviction buffer depth, from copies of the package that differ only in ``EVICT_DEPTH``.
The RTL was the first complete bank, before its first commit.

===============  =======  =======  ===========================
``EVICT_DEPTH``  Cells    Flops    Cell area with macros (um2)
===============  =======  =======  ===========================
1                57,234   12,300   14,620
2                59,774   12,907   14,973
4                63,145   14,118   15,521
===============  =======  =======  ===========================

Depth 1 comes nearest the planned 24,000 cells, so the package now sets ``EVICT_DEPTH = 1``. Every
depth is about 2.4 times the plan. The flops at depth 2 were found in the tracker (2,678), the
request and fabric input buffers (1,427 and 1,211), the data path (1,440), the eviction buffer
(1,290), the tag lookup (1,048) and the MBIST collars (1,006). The plan's estimate left out the
input buffers, the tracker's beat storage and the registered 512-bit line stages, which the
pipeline needs at 800 MHz.

The cell count stays within the size check (72,000 synthesized cells for the locked 48,000), but
the bank no longer fits its first outline. See :doc:`bank_outline`.
