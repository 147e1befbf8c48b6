=======================================
015: scan chains in the order of leaves
=======================================

After run 014, 1,281 hold cells still sat on shift paths. Stitching by
branch kept a chain within one gated region, but the serpentine over 6 um
strips crosses the tree's leaf clusters back and forth, and two flops of one
branch under different leaves share their clock path only down to some
buffer above both. The rest of the path counts 5% early on one side and 5%
late on the other, which a shift path of one flop's clock-to-output cannot
cover.

The clock tree stage now puts each chain in the order of the leaves
(``flow/scan_reorder.tcl``): the chain keeps its flops, its first scan input
net and its last flop, and the flops between are grouped by leaf buffer, in
the order of a walk down the trees, so that leaves under one buffer come
together::

   scan chains: 7508 shift paths between two leaves before the new order, 1132 after

=============================================  ========  ========
hold cells                                     run 014   run 015
=============================================  ========  ========
scan shift, to a scan input (shift mode)       1,281     84
functional, to a data input (functional mode)  2,841     2,990
register-file inputs (functional mode)         653       708
all                                            4,775     3,782
=============================================  ========  ========

The counts of this run come from a first version of the classifying script,
which sorted cells by the pins they reach as ``make report-hold-cells``
does now. Its layout was replaced by run 016's before the sign-off
command was run on it, so no sign-off figure stands for this run.

The functional class was now most of the hold cells. Before repair at the
clock tree stage 1,024 of the failing ends were input ports into their
first flop, short by up to 14.4 ps at FF: an input's minimum delay is 0 at
the clock's mean arrival, and hold needs the 10 ps uncertainty and the
flop's hold time besides. Each took two or three hold buffers. Run 016 makes
each input's port buffer a delay cell.
