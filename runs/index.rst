Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% derates, 10% on the macros, 35 ps setup and 8 ps hold uncertainty and ideal clocks, since no
run has reached the clock tree. Hold is at the fast corner. No run has reached global routing, so
overflow and DRC counts are not measured yet.

===  ==============================  =========  =========  ===========  ============  ========  =======  ==============================
Run  Level and change                Stage      Setup WNS  Setup TNS    Hold WNS      Overflow  DRC      Area and utilization
===  ==============================  =========  =========  ===========  ============  ========  =======  ==============================
R1   bank, EVICT_DEPTH 1, 2 and 4    synthesis  n/a        n/a          n/a           not run   not run  57,234 / 59,774 / 63,145 cells
R2   bank, outline 110.592 x 190.08  placement  +61.5 ps   0            -5.6 ps       not run   not run  73.0%
R3   bank, outline 169.344 x 190.08  placement  -3.0 ps    small        not measured  not run   not run  47.8%
R4   top, die 279.936 x 389.34       placement  -44.8 ps   -2,882.6 ps  not measured  not run   not run  48,106 cells
R5   bank at commit 9710481          placement  -1.9 ps    -3.9 ps      -5.6 ps       not run   not run  51.5%, 66,164 cells
R6   bank at commit eb9e3e7          placement  -58.5 ps   -522.5 ps    -6.1 ps       not run   not run  51.6%, 66,086 cells
===  ==============================  =========  =========  ===========  ============  ========  =======  ==============================

R1 to R4 ran on RTL before its first commit. R5 ran the CI flow on commit 9710481. R6 is the CI
run of commit eb9e3e7, whose tag word update selects the way by constant positions. That change
keeps the function but lost 57 ps, and its worst path now starts at the fabric input queue's
read pointer. It is the next timing work. Records:

.. toctree::

   first_synthesis
   bank_outline
   top_placement
