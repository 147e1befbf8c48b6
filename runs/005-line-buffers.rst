======================
005: line buffer count
======================

The line buffer count was chosen from the sustained workload, with the
straddling lines that it contains, at the counts that the reassembly supports.
One buffer can't work in this design: a beat that closes one RwD line and
opens the next needs two buffers at once, so the count is 2 or 3. Each count
was built into the testbench and run at seeds 1 to 5 (``+test=workload`` and
``+test=straddle``).

===============================  ==============  ==============
figure (seeds 1 to 5)            2 buffers       3 buffers
===============================  ==============  ==============
``lclk_per_flit``, workload      4.000 in all    4.000 in all
``rwd_lclk_per_flit``, RwD only  4.037 to 4.200  4.000 to 4.037
synthesized cells (unit alone)   17,041          19,726
===============================  ==============  ==============

Both counts meet 4.0 on the workload, so the rule picks the one nearer
50,000 cells, which is 2. The all-RwD figure is informational. A stream of
nothing but RwD lines spread at random over two channels loads each
channel's 256-bit write path at 70% on average and above 100% in bursts, so
even three buffers stall now and then. That is the queue's data path, not the
line buffers, so it does not change the choice.

The count is the default of the ``LINE_BUFFERS`` parameter of the top, 2.
The whole bench (12 runs, seeds 1 to 20, 240 runs) then passed on the RTL as
committed.
