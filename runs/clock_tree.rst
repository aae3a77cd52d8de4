Clock tree of the bank and the top
==================================

Run R9 built the bank's clock tree on the placed database of R7 in five ways, and run R10 built
the top's on the database of R8. The figures are from the timer right after the tree, at the
slow corner with estimated wires, before timing repair.

The bank has 41 clock gates (ICGx1) in its RTL, and some drive 288 registers. The stock tree
builder puts the gates on a tree of their own, clocked early, and gives each gated net a subtree.
The registers then arrive together, but a gate's clock pin arrives about 160 ps before the
registers that drive its enable, and the enable loses that in the gating check::

   328.5  328.5   clock network delay (propagated)        launch, u_fabric_queue.read_pointer[1]
   166.3 1416.3   clock network delay (propagated)        capture, u_request_queue.g_entry[0] gate
  -145.6 1235.6   library setup time
                  -599.6   slack (VIOLATED)

=====  ============================================  ================  =================  =============
Run    Tree                                          Register latency  Worst setup slack  Kept
=====  ============================================  ================  =================  =============
R9a    stock, 41 gates                               about 330 ps      -235.1 ps          no
R9b    stock, gates split into clones of 24          166 to 328 ps     -599.6 ps          no
R9c    gates split into clones of 16, hung on the    236 to 427 ps     -229.9 ps          yes
       register leaves after the tree
R9d    as R9c, gates one buffer above the leaves     130 to 446 ps     not read           no
R9e    stock with -balance_levels, clones of 16      168 to 361 ps     -663.4 ps          no
=====  ============================================  ================  =================  =============

R9b left each clone's enable unbuffered, with a fanout of 16 and a 757 ps slew, which the later
``repair_design`` mends. In R9c each gate sits where its registers are and takes its clock from
the leaf of the nearest ungated register, so the enable keeps the whole cycle, and the gated
registers follow the leaves by one gate delay. That makes the skew about 190 ps, against 80 ps
allowed, and it is the first thing to improve: a stronger gate with fewer registers, or a gate
hung on the leaf's parent where its delay equals a buffer's.

Setup repair after the tree made no pass in more than 30 minutes on R9a, nor on R9c with only a
tenth of the endpoints to repair (``-repair_tns 10``). The flow therefore repairs only hold at the
tree and after global routing, and leaves setup to the ECO on the routed database.

At the top (R10) the tree builder read the placed bank's timing view, whose clock tree path was
the bare clock net of 14,729 flops (``max_clock_tree_path`` 1,521.75 ps). It balanced the top's
registers against it with 1,261 delay buffers, which gave 6,427 ps of skew and -15,216 ps of
setup slack. The placed bank's view is now written with ideal clocks, and the top's tree is built
on the view of the bank's tree.

The latencies come from ``report_clock_latency`` and ``report_clock_skew`` in the flow's logs.
No tree here was routed, and none of these figures has been through sign-off's extraction.
