Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% derates, 10% on the macros, 35 ps setup and 8 ps hold uncertainty, with ideal clocks before the
clock tree and estimated wires before routing. Hold is at the fast corner.

===  ==============================  =========  =========  ===========  ============  ========  =======  ==============================
Run  Level and change                Stage      Setup WNS  Setup TNS    Hold WNS      Overflow  DRC      Area and utilization
===  ==============================  =========  =========  ===========  ============  ========  =======  ==============================
R1   bank, EVICT_DEPTH 1, 2 and 4    synthesis  n/a        n/a          n/a           not run   not run  57,234 / 59,774 / 63,145 cells
R2   bank, outline 110.592 x 190.08  placement  +61.5 ps   0            -5.6 ps       not run   not run  73.0%
R3   bank, outline 169.344 x 190.08  placement  -3.0 ps    small        not measured  not run   not run  47.8%
R4   top, die 279.936 x 389.34       placement  -44.8 ps   -2,882.6 ps  not measured  not run   not run  48,106 cells
R5   bank at commit 9710481          placement  -1.9 ps    -3.9 ps      -5.6 ps       not run   not run  51.5%, 66,164 cells
R6   bank at commit eb9e3e7          placement  -58.5 ps   -522.5 ps    -6.1 ps       not run   not run  51.6%, 66,086 cells
R7   bank with scan, 169.344 um      placement  -52.5 ps   -437.1 ps    -0.7 ps       not run   not run  55.0%, 66,086 cells
R8   top with scan, die 397.44 um    placement  -41.6 ps   -168.4 ps    -9.3 ps       not run   not run  51,980 cells
R9   bank R7, five clock trees       tree       -229.9 ps  see record   not read      stopped   not run  as R7
R10  top R8 on the placed bank view  tree       -15,216 ps see record   not read      not run   not run  1,261 delay buffers
R11  bank at commit 37c55b8          placement  +2.0 ps    0            -0.7 ps       not run   not run  50.9%, 70,114 cells
R12  bank R11                        tree       -258.8 ps  -68,626 ps   -53.2 ps      not run   not run  8,517 hold buffers
R13  top, die 435.456 x 389.34 um    placement  stopped    stopped      stopped       not run   not run  52,807 cells
R14  bank R12, memories stacked      global     not read   not read     not read      12,312    not run  as R12
R15  bank, memories at the edges     placement  -0.3 ps    -0.3 ps      -2.3 ps       not run   not run  50.6%, 70,114 cells
R16  bank R15                        tree       -240.3 ps  -78,868 ps   -42.3 ps      not run   not run  8,260 hold buffers
R17  bank R16                        global     -523.0 ps  -147,960 ps  -105.3 ps     3         not run  54%
R18  bank R17, hold repair           stopped    not read   not read     not read      3         not run  as R17
===  ==============================  =========  =========  ===========  ============  ========  =======  ==============================

R1 to R4 ran on RTL before its first commit. R5 ran the CI flow on commit 9710481, and R6 is the
CI run of commit eb9e3e7. R7 to R10 ran the flow stage by stage while it was written toward
commit 37c55b8, on the RTL of commit 1670aea. R11 to R18 ran on the RTL of commit 11bf2be, the
bank's stages by make. R13 ran the top's placement stage by itself on the view of the bank's
tree, and its legalization of the repair buffers that stood over the banks had not ended after
35 minutes, so it was stopped. R15 to R17 have the memories against the bank's edges. Records:

.. toctree::

   first_synthesis
   bank_outline
   top_placement
   scan_placement
   clock_tree
   bank_routing
