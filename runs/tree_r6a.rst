=====================================
R6a: register leaves split by copies
=====================================

E17 left one open item, the clock-pin slew at TT (84.6 ps against 60 ps on
62 pins). All 62 pins hang on eleven nets, nine of them leaves of the slot
line gates. Below about 200 registers the tree builder forms no clusters
and lets each net of its last level carry up to 15 registers wherever its
sub-region puts them. The line registers of one slot spread over the whole
tracker, so one such leaf carried 14 registers over 34 × 49 µm, and its
routed wire was 118 µm long:

.. code-block:: text

   clknet_2_2_0_u_write_tracker.g_slot\[35\].line_clk {'M2': 5.0, 'M3': 18.8, 'M4': 21.8, 'M5': 17.5, 'M6': 30.1, 'M7': 24.4} 117.6

Commit eabede8 split every register net of the tree along its longer side
until no part spread over more than 20 µm or drove more than 12 registers,
with a copy of the net's buffer for each part, fed from the same input net.
It split buffer nets over 40 µm the same way, and set the builder's own
clusters to 12 registers within 20 µm. The run (R6a, ``make gds`` on 12
threads from the placed database of R5) stopped in the tree stage, right
after the split, on a corrupted string:

.. code-block:: text

   Error: cts.tcl, 235 invalid command name "reporew.txt"

A copy of the script with progress prints added passed that line when run
again, so the cause is not known.
The tree it built was still a poor one. The 40 µm split of buffer nets
copied the chain of balancing delay buffers on the root, one level a pass,
and still split two nets in its eighth and last pass. Without that split
(R5's 70 µm rule, then the copies), each copy still adds a load to the net
above, and the slot trees' upper nets already span the tracker. A probe of
that tree with placement wires at TT (a script outside the flow, with M3's
resistance and capacitance for every clock wire) gave up to 240 ps of slew
at the inputs of the slot trees' leaf buffers, where the same probe gives
110 ps at worst on R5's tree. Commit 7fea239 therefore restored the tree
stage of R5, so that ``make signoff`` repeats E14. A split that adds a leaf
buffer under the net instead of copying its driver keeps the upper nets as
they are, and is the next run from the tree stage.
