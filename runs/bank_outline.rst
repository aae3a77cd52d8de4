Bank placement on the first and on the widened outline
======================================================

The first outline, 110.592 x 190.08 um, placed the bank at 73.0% utilization against the
target of 52% after routing. Placement still met timing at the slow corner with ideal clocks.

::

   corner slow
     setup wns 61.5 ps tns 0.0 ps
   utilization 73.0%, at most 53.0% before the tree and hold repair   FAIL

Taps, the clock tree, hold buffers and scan add 8 to 24% of cell area, so 73% placed could not
reach 52% routed. The outline was widened to 169.344 x 190.08 um (98 columns of 1.728 um), which
placed at 47.8% with every floorplan check passing. The height and the pin edge are unchanged,
so the top keeps its bank rows and only its width grows, from about 280 to about 397 um.

=======================  ===========  ===========  ============  ======================
Outline (um)             Placed util  Setup WNS    Setup TNS     Floorplan check
=======================  ===========  ===========  ============  ======================
110.592 x 190.08         73.0%        +61.5 ps     0             24 passed, 1 failed
169.344 x 190.08         47.8%        -3.0 ps      small         25 passed, 0 failed
=======================  ===========  ===========  ============  ======================

The widened run used an older RTL with longer atomic and pointer paths (25 to 29 logic levels),
which explains its small negative slack. Neither run had a clock tree or scan, and hold at the
fast corner (about -6 ps, ideal clocks) is left to the tree stage.
