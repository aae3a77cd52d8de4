First placement of the top
==========================

The top was placed on a die of 279.936 x 389.34 um with the four banks as abstracts of the
first-outline bank, written from the placed bank with ideal clocks, so its figures are estimates.

::

   corner slow
     setup wns -44.8 ps tns -2882.6 ps

The worst paths start at ``cpl1_ready`` and end at the done flags of the ordering queue (128
endpoints, 9 logic levels) and at ``u_ordq1``. The ready input has a 625 ps budget, which leaves
too little for the decode behind it, so ``cplN_ready`` must be registered at the pin. An earlier
RTL had 15 to 16 levels from ``cpl0_ready`` to the owned-through pointer (-192 to -251 ps).
A path from ``rst_n`` to ``fab_rx_hdr_credit`` and ``fab_rx_data_credit`` (-20.7 ps) crosses the
die from the south pins to the east pins through the asynchronous output gating.

The die grows to about 397 um wide with the widened bank, and the top has not been placed on it
yet in this record.
