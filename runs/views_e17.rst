===================================
Hand-off views of E17 (make views)
===================================

``make views VIEWS_THREADS=4`` built every hand-off view from E17's routed
database (``build/flow/final.odb``, flow of commit 60e4a1f). Each view came
from its own OpenROAD session, and the whole target took about two and a
half minutes:

.. code-block:: text

   abstract: 4.77 s, 572976 kB
   timing_ss: 69.40 s, 1375844 kB
   timing_ff: 71.35 s, 1376488 kB
   netlist: 3.10 s, 481928 kB

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - What was read back
   * - ``cupola_ssu.lef``
     - 239 kB
     - 1,571 pins, outline 189.072 × 94.536 µm
   * - ``cupola_ssu_ss.lib``, ``cupola_ssu_ff.lib``
     - 1.2 MB each
     - 1,571 pins; ``clk`` insertion 247.6 to 439.8 ps at SS and 157.4 to
       309.5 ps at FF, ``pclk`` 72.4 to 93.6 ps at SS
   * - ``cupola_ssu_ss.spef``, ``cupola_ssu_ff.spef``
     - 101 MB each
     - 51,429 nets extracted
   * - ``cupola_ssu.v``, ``cupola_ssu_pg.v``
     - 6.3 MB, 21 MB
     - 51,609 cells without taps and fillers; every cell with supplies
   * - ``cupola_ssu_func.sdc``, ``cupola_ssu_shift.sdc``, ``cupola_ssu.gds``
     - copies
     - GDS streamed by the flow's ``gds`` target, not streamed again

Each timing session checks that every driven net carries parasitics before
it writes the model. Both found 1,677 drivers without parasitics, all of
them without a load (spare cells, the tree's dummy loads and unused
inputs), and no partially annotated driver. The worst slacks in the model
sessions agree with sign-off on E17 to within 0.2 ps:

.. code-block:: text

   timing_ss:  worst slack max 4.26     worst slack min 11.68
   timing_ff:  worst slack max 290.81   worst slack min 2.93

Sign-off reported +4.1 ps of setup at SS and +2.9 ps of hold at FF. The
small difference at SS comes from the ideal input transitions of the model's
constraints, which have no ``set_driving_cell``.

The first build did not read the views into a parent design, compare the
LEF with the GDS or time the Liberty models against the flat netlist at the
block's ports. The second part of this record does those three things. The
block is not signed off, so these views carry E17's figures and its open
clock-pin slew.

Parent session and pin check
============================

The views fragment now also builds the A1 views and has a check target.
With it, ``make views FLOW_DIR=build/e17 VIEWS_DIR=build/views_h4
VIEWS_THREADS=2`` built the A0 views again from a copy of E17's final
database. Every file came out the same as in ``build/views``, and the SPEF
files differ only in their date line. The A1 half of the target stopped, as
it must while the A1 database is missing:

.. code-block:: text

   views: build/flow_a1/final.odb is missing; 'make a1' writes it

``make views-check VIEWS_DIR=build/views_h4 VIEWS_THREADS=2`` took four
seconds. Its parent session places the block in a 232.2 × 124.2 µm die, with
13 parent registers about 4 µm outside the pins they drive or sample, and
times one corner's Liberty view with propagated clocks. The parent registers
take the midpoint of the view's insertion delay as a source latency (343.7 ps
at SS and 233.4 ps at FF for ``clk``), and their unbuffered clock net adds
about 30 ps. The session found the same 1,571 pins in the LEF and the
Liberty view, the expected arcs on every pin and a constrained path on both
sides through every connected pin. The pin check found every LEF pin as a
GDS pin shape and label on its layer, and no other. Both corners and the
pin check passed.

.. list-table:: Parent slacks through the block's pins (ps)
   :header-rows: 1

   * - Pin
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``tw_valid`` (in)
     - 259.9
     - 417.6
     - 533.4
     - 233.6
   * - ``ix_data[0]`` (in)
     - 547.5
     - 288.7
     - 704.7
     - 171.6
   * - ``st_credit`` (in)
     - 562.3
     - 291.9
     - 711.8
     - 168.4
   * - ``ak_id[0]`` (in)
     - 547.7
     - 308.5
     - 705.0
     - 175.0
   * - ``rst_n`` (in, setup only)
     - 421.7
     - 
     - 649.3
     - 
   * - ``tw_ready`` (out)
     - 647.1
     - 196.8
     - 799.9
     - 80.1
   * - ``rc_valid`` (out)
     - 717.8
     - 138.3
     - 851.7
     - 29.7
   * - ``st_valid`` (out)
     - 812.1
     - 44.5
     - 892.8
     - −11.3
   * - ``st_data[511]`` (out)
     - 819.9
     - 35.7
     - 904.7
     - −24.8
   * - ``apb_psel`` (in)
     - 4,389.3
     - 309.8
     - 4,655.3
     - 159.8
   * - ``apb_paddr[2]`` (in)
     - 4,242.6
     - 406.2
     - 4,572.9
     - 209.6
   * - ``apb_pready`` (out)
     - 4,581.5
     - 318.1
     - 4,780.2
     - 160.2
   * - ``apb_prdata[4]`` (out)
     - 4,758.3
     - 138.4
     - 4,870.4
     - 70.9
   * - ``presetn`` (in, setup only)
     - 4,911.9
     - 
     - 4,959.9
     - 

These figures cannot be set beside sign-off's +4.1 ps and +2.9 ps, because
those are paths between registers inside the block, which a timing model
does not carry. They are the port paths under the test top's clock plan,
and the two hold misses at FF come from that plan. The capture register of
``st_valid`` is clocked at 266.3 ps, while sign-off holds the port against
the early arrival of the block's reference register, 203.4 ps. With the
register's own 22.7 ps hold time that leaves −11.3 ps, where sign-off has
+61.5 ps on the same port. A parent that clocks its east capture registers
this late must delay the data:

.. code-block:: text

     4.76    4.76 ^ u_ssu/clk (cupola_ssu)
   280.56  285.32 v u_ssu/st_valid (cupola_ssu)
   233.43  233.43   clock source latency
    32.87  266.30 ^ capture_st_valid/CLK (DFFHQNx1_ASAP7_75t_R)
    22.67  296.97   library hold time
           -11.26   slack (VIOLATED)

A first version of the session kept the clocks ideal. OpenSTA then took the
view's clock tree delay off every arc again (247.6 ps from the setup arcs at
SS, 417.4 ps from the hold and clock-to-output arcs), which timed the block's
registers as if clocked at its pin. The session now uses propagated clocks,
with which the arcs are used as written.

Seen to fail
------------

Three copies of the views were made in ``build/views_h4/bad``, with links
to the good files and one file changed by sed or a short Python edit. Each
made ``make views-check`` fail:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``ak_bytes[0]`` moved 0.2 µm north in the LEF
     - pin check: LEF rectangle not covered, GDS shape outside, label outside
   * - ``ak_bytes[2]`` on M6 instead of M4 in the LEF
     - pin check: no GDS pin shape on M6, no LEF pin on M4
   * - setup arc of ``tw_valid`` removed from the SS Liberty view
     - parent SS: ``tw_valid has arcs {hold}, expected {hold setup}`` and no
       constrained max path through ``u_ssu/tw_valid``

An empty views folder made both checks fail on the missing files.

Models against the flat timing
==============================

To see how closely the Liberty views follow the flat sign-off timing, every
port of the block was timed once more in a throwaway session (not a make
target). A top with all 1,569 signal ports wired straight to the block took
the sign-off constraints, with the port delays counted from the sign-off
reference register's early and late arrival. These were read from a flat
session on E17 (344.5 and 398.7 ps at SS, 203.4 and 238.9 ps at FF), which
also showed that OpenSTA takes the late arrival for setup and the early one
for hold, at inputs and outputs alike. The parent applied sign-off's 5% cell
derates to the model. Each port's worst slack was then compared with the
sign-off's own slack for that port in the timing tables of the E17 run. An
output's own slack is always listed there, while an input's is listed only
where its path is the worst into a register, so an input's listed slack can
be above its true worst. The APB ports were left out because the ``pclk``
reference was taken at its mean.

.. list-table:: Model minus sign-off slack, ps
   :header-rows: 1

   * - Check
     - Corner
     - Ports
     - Mean
     - Range
   * - output setup
     - SS
     - 632
     - +5.7
     - +4.3 to +10.5
   * - output setup
     - FF
     - 632
     - −1.6
     - −2.0 to +0.4
   * - output hold
     - SS
     - 632
     - +29.7
     - +18.1 to +94.8
   * - output hold
     - FF
     - 632
     - +19.3
     - +13.8 to +62.7
   * - input setup
     - SS
     - 481
     - +4.5
     - −162.6 to +29.8
   * - input setup
     - FF
     - 791
     - +10.1
     - −76.7 to +20.1
   * - input hold
     - SS
     - 798
     - +36.1
     - −6.6 to +45.4
   * - input hold
     - FF
     - 799
     - +16.2
     - +2.1 to +20.6

Clock to output at setup agrees within 11 ps. Hold is optimistic in the
model at nearly every port, by about 16 to 36 ps on average and by up to
95 ps, and input setup by up to 30 ps. The views carry no OCV, and the
parent's cell derate only scales an arc as a whole. It cannot split the
early data path from the late clock path inside the block, and it does not
reach the scalar setup and hold arcs at all. At FF the block's worst input
hold, 8.0 ps on ``tw_data[292]``, shows as 21.9 ps in the model, and the
worst output hold, 28.9 ps on ``st_data[440]``, shows as 48.7 ps. The
parent should keep that margin on the block's pins until the views carry the
derates.

A1 targets on a stand-in
========================

``make views-a1 A1_FLOW_DIR=build/e17 A1_VIEWS_DIR=build/views_h4_a1`` ran
the A1 rules on E17's database in place of the A1 one. It wrote every view,
copied ``final.gds`` rather than streaming it, and added the ECO script and
the RTL patch. ``make views-check-a1 A1_VIEWS_DIR=build/views_h4_a1`` passed
with the figures above. This only tests the rules. The A1 views themselves
have not been built, since the A1 database does not exist yet.

Not done: the views of mode ``shift`` are not written or checked, and the
comparison with the flat timing is no make target. The parent session
checks the arcs and paths of the views, not their values.
