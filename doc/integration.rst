Kosrae-FEC integration notes
============================

Kosrae-FEC is delivered as one flat hardened block, ``kosrae_fec``, 208.224 by
313.2 um, with its own power grid up to M9, its clock tree and sixteen scan
chains. The chip places it as a macro, feeds its supplies from the bumps above
it, routes over it only in three M7 bands, and times it from its Liberty views
or flat from its netlist and SPEF. The ports and their protocols are in the
interface specification, and the plan, budgets and floorplan are in the
specification.

Release 2.0
-----------

Release 2.0 is a new layout of the same block. For a chip that integrated an
earlier release:

- The outline, the floorplan, the power grid, the bump landing straps and the
  place of every pin are release 1.0's, and ``kosrae_fec.lef`` is
  byte-identical to the abstract of releases 1.0 to 1.3.
- The registers are those of release 1.1 (``ID`` 0x4B460002, counters
  cleared on read; interface specification, Registers).
- The scan chains keep their ports, lengths (1,242 or 1,243) and the
  inversion from ``scan_in`` to ``scan_out``, but every flip-flop between the
  ends has a new place in its chain. Patterns must be written again from
  release 2.0's ``scan_chains.txt``.
- Every other view (GDS, netlist, SPEF, Liberty, SDC) is written again, so
  the chip's timing must be run again with them.
- A block leaves at most 159 cycles after codeword 0 of its period's frame
  has its second beat transferred, and at full input rate at least 30 cycles
  before the next frame begins (interface specification, Payload output).
  Corrections that are still queued when a group retires are dropped, so a
  heavy outer load can leave correctable errors that release 1.3 would have
  corrected.

Read back as below (``make read-views`` on the views of the working build,
which the release run rebuilt byte for byte), against release 1.3's views:

===============================  =================  =================
read-back at SS                  release 1.3        release 2.0
===============================  =================  =================
flat worst setup                 +22.98 ps          +31.64 ps
flat worst hold (FF)             +6.34 ps           +7.34 ps
view minimum period              866.14 ps          858.90 ps
view insertion delay             not recorded       397.6 to 501.4 ps
payload clock to output          478.4 to 724.2 ps  521.5 to 756.8 ps
configuration clock to output    488.7 to 608.0 ps  543.6 to 703.4 ps
payload output setup slack       +121.5 ps          +127.4 ps
configuration output setup       +119.6 ps          +59.5 ps
slack
LLR input setup slack            +182.0 ps          +158.5 ps
===============================  =================  =================

The configuration outputs are slower because the port-open signal that gates
``cfg_out_valid`` and ``cfg_in_ready`` comes from ``rst_q2`` through an
inverter that synthesis shares with the syndrome store's reset, and
``rst_q2`` sits on a late clock leaf (441 ps at SS against a mean of about
414 ps). Flat timing at SS gives ``cfg_out_valid`` +16.9 ps against the
480 ps budget of the configuration outputs.

Views
-----

``make views`` writes the hand-off views into ``build/kosrae_fec/views`` from
the final database of the layout flow. Each Liberty view is written in a
session of its own that reads only that corner's libraries, because a model
written with both corners loaded takes the slow corner's delays into the fast
view and hides hold misses at the chip level.

=========================  ======================================  ==========================================
file                       content                                 use at the chip
=========================  ======================================  ==========================================
``kosrae_fec.gds``         the layout, merged with the standard    the chip's GDS merge, which adds the SRAMs'
                           cells' layouts; the SRAMs are           layouts
                           abstracts without layout
``kosrae_fec.lef``         outline, signal pins, the supply pins   floorplan, placement and routing of the
                           on the M9 landing straps, and           chip
                           obstructions on M1 to M9 outside the
                           M7 bands
``kosrae_fec_ss.lib``      timing model at SS (0.63 V, 100 C),     setup of the chip's paths to and from the
                           with the tree's insertion delay in      block
                           every arc
``kosrae_fec_ff.lib``      timing model at FF, written in its own  hold of the chip's paths to and from the
                           session                                 block
``kosrae_fec.v``           netlist without filler, tap and decap   flat timing, gate-level simulation, the
                           cells                                   chip's LVS
``kosrae_fec.spef``        parasitics of the final wiring          flat timing with the netlist
``kosrae_fec.sdc``         the ``func`` constraints, as the block  flat timing of the block in ``func``
                           was closed against them
``kosrae_fec_shift.sdc``   the ``shift`` constraints               flat timing of the block in ``shift``
``scan_chains.txt``        each chain's ports, length and          the chip's scan stitching and patterns
                           inversion, and its flops in shift
                           order
=========================  ======================================  ==========================================

The timing models are written from the functional constraints without their
driving cells, so that no arc holds an assumed driver, and the chip's own
drivers are timed at the block's pins. In both SDC files the port delays are
resolved against the block's tree: each names a register at the mean clock
arrival as its reference pin, so they serve flat timing of the netlist.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make read-views`` reads the views as a chip reads them, and ``make
signoff`` runs it. ``scripts/read_abstract.tcl`` reads the kit's technology
LEF and the abstract into a fresh OpenROAD session, places the block in a
small top and lists what the master offers. ``scripts/read_timing_views.tcl``
runs in OpenSTA once for each corner. It reads the kit's cell libraries of that
corner, times the routed netlist flat with its SPEF and the ``func`` SDC,
then links a top with the block's Liberty view and times the ports from the
same SDC, with the reference pin taken off and the delays moved by the
reference register's arrival from the flat run. On release 2.0's views
(layout R10b in the working build) they printed:

============================  =============================================================
read-back                     printed
============================  =============================================================
abstract                      class BLOCK, 208.224 x 313.200 um, 313 inputs and 118 outputs
                              (M4 west 258 in, M4 east 66 out, M5 north and south 107),
                              VDD on 18 landing sites (144 shapes on M9), VSS on 17 (136
                              shapes), M1 to M9 obstructed over the outline except three M7
                              gaps at 23.136 to 46.272, 92.544 to 115.680 and 161.952 to
                              185.088 um
flat netlist, SS              97,306 instances, every loaded net annotated; worst setup
                              +31.64 ps, worst hold +26.73 ps
flat netlist, FF              worst setup +235.52 ps, worst hold +7.34 ps
SS view                       minimum period 858.90 ps, insertion delay 397.63 to 501.37
                              ps, clock to output 521.5 to 756.8 ps (payload) and 543.6 to
                              703.4 ps (configuration link)
FF view                       minimum period 587.23 ps, insertion delay 205.12 to 270.06
                              ps, clock to output 266.9 to 391.3 ps and 278.6 to 353.8 ps
port slacks with the views    SS setup at least +59.45 ps (configuration outputs), FF hold
                              at least +16.51 ps (configuration inputs)
============================  =============================================================

The flat run times without sign-off's own settings, so its worst setup
differs from sign-off's (+38.1 ps). Sixteen SRAM outputs that drive nothing
(``rd_out[28]`` to ``rd_out[31]`` of the four syndrome SRAMs) have no
parasitics.

Placement
---------

The block may be placed in R0, R180, MX or MY. A FinFET process allows no
turn of 90 degrees. Its origin must lie on the chip's placement grid, and its
bump sites must land on the chip's bump array, which has a 45 um pitch and is
centred on the block (bump map in the specification).

Signal pins are on M4 on the west and east edges and on M5 on the south and
north edges.

=======  ==================================================================
edge     pins
=======  ==================================================================
west     ``llr_valid``, ``llr_sof``, ``llr_data``
east     ``pay_valid``, ``pay_sof``, ``pay_data``
south    ``clk`` and ``rst_n`` within 10 um of the centre, the configuration link
north    ``scan_en``, ``scan_in``, ``scan_out``
=======  ==================================================================

Chip routes may cross the block only on M7, in three north-south bands, each
one ninth of the block's width and centred at one sixth, one half and five
sixths of it (23.136 to 46.272, 92.544 to 115.680 and 161.952 to 185.088 um
from the west edge). The bands are free over the whole height. Everything
else from M1 to M9 is obstructed.

Supplies
--------

``VDD`` and ``VSS`` are the block's only supplies. Their pins are the M9
straps that fill each bump site's 20 by 20 um landing area inside the block.
The sites form a 45 um array centred on the block, and a site is ``VDD``
where its column plus row index, counted from the lower-left site, is even:

======  ======  ==================================================
net     sites   landing areas, lower-left corners (um)
======  ======  ==================================================
VDD     18      x 4.112, 94.112 and 184.112 at y 11.6, 101.6, 191.6
                and 281.6, and x 49.112 and 139.112 at y 56.6, 146.6
                and 236.6
VSS     17      x 4.112, 94.112 and 184.112 at y 56.6, 146.6 and
                236.6, and x 49.112 and 139.112 at y 11.6, 101.6,
                191.6 and 281.6
======  ======  ==================================================

The chip connects each landing area to its bump, and nothing else joins the
block's grid. ``build/kosrae_fec/pdn/bumps.csv`` lists the sites.

Sign-off's workload takes 118.4 mW at SS in release 2.0 (recording run W7).
That figure counts the standard cells (35.3 mW), each SRAM's typical Liberty
power (35.1 mW for the eleven, most of it the clock pin's energy) and each
SRAM's estimate for one access per cycle (6 mW per 256x256 and 1.5 mW per
256x32 macro, 48 mW), so the SRAMs count 83.1 mW. The block's static drop
from the landing straps to the rails is 1.01% of 0.63 V (6.33 mV, VSS) at
that power and 1.26% (7.92 mV) at 1.25 times it, against 3% per rail.
``runs/ir_map.png`` maps the drop at 1.25 times the power, rail by rail,
with its scale and the note that it rests on the SRAM power estimates. The
drop in the bumps and the package is not included, and every drop figure
rests on the SRAM power estimates.

Clock, reset and timing
-----------------------

``clk`` carries ``core_clk`` (889 ps) in ``func`` and ``scan_clk`` (10 ns)
in ``shift``. The block's tree takes ``clk`` at the south pin to every
register and SRAM. In release 2.0 the mean clock arrival at the registers is
412.0 ps at SS, 288.8 ps at TT and 218.7 ps at FF (sign-off's figures, run
W7), with 30.4 ps of skew at SS, and the port registers lie within 10.8 ps
of the mean.
This is the insertion delay that the chip balances against. The Liberty
views carry it in their arcs, so the chip either clocks the registers that
face the block's ports at about that delay and times against the views'
setup, hold and clock-to-output, or times the block flat from its netlist and
SPEF.

The port budgets hold at the block's pins and count from the mean clock
arrival at the block's registers, not from the edge at ``clk``. Counted from
the edge at ``clk``, the views miss by up to 347 ps of hold at the LLR inputs
and 381 ps of setup at the configuration outputs at SS, which is the
insertion delay. With the chip's facing registers clocked at the block's mean
arrival, the chip must deliver inputs and accept outputs within these windows:

==========================  ============  ==========================================
interface                   mode          chip's share of the 889 ps cycle
==========================  ============  ==========================================
LLR input                   ``func``      input valid at most 320 ps after the edge
payload output              ``func``      output captured 356 ps before the next edge
configuration link          ``func``      480 ps each way
``rst_n``                   ``func``      480 ps
scan ports                  ``shift``     2 ns each way
==========================  ============  ==========================================

The block was closed with each input driven by a ``BUFx4_ASAP7_75t_R`` and
each output loaded with 4 fF (8 fF on the configuration link).

Reset and start-up
~~~~~~~~~~~~~~~~~~

``rst_n`` is synchronous and active low, and the block registers it three
times, so ``clk`` must run while it is low. The start-up sequence is:

1. Bring up ``VDD`` and ``VSS``, start ``clk`` at 889 ps, and hold
   ``scan_en`` at 0 and ``rst_n`` at 0.
2. Hold ``rst_n`` low for at least four cycles. The ports are closed from the
   cycle that begins with the edge at which ``rst_n`` is first sampled low.
3. Release ``rst_n``. If it is first sampled high at edge k, the ports are
   open from the cycle that edge k+2 begins, and that first open cycle can
   carry a transfer. ``CONTROL`` resets to
   ``0x00000001``, so outer decoding runs without a configuration write.
4. Send LLR frames. Beats before the first ``llr_sof`` are dropped, the first
   complete frame becomes block 0, and the payload starts with block 1, six
   frames after block 0.

No memory needs loading: the syndrome bank is cleared by the clear pass of the
first period after reset, and the SRAMs are written before they are read. A
frame error restarts the window in the same way without a reset (interface
specification, LLR input).

Test
----

In ``shift`` mode ``scan_en`` is 1. Every flip-flop is a scan flip-flop, in
sixteen chains of 1,242 or 1,243 flops from ``scan_in[i]`` to
``scan_out[i]``. The scan flip-flops have only an inverted output, so a chain
of odd length inverts the data from its input to its output.
``scan_chains.txt`` gives each chain's length, its inversion and its flops
in shift order, with the inversion of each flop's output against the chain
input. With ``scan_en`` at 1 every clock gate is open and the SRAMs are held
idle, and with ``scan_en`` at 0 the scan outputs are 0. Capture runs with
``scan_en`` at 0 and is timed as ``func``. No ATPG patterns are delivered.

Simulation
----------

The control registers are reset by ``rst_n``, but the datapath registers, the
syndrome bank of the builder (256 entries of 28 bits, 7,168 flip-flops) and
the SRAMs are not. A register that a valid bit qualifies is written before it
is read, and the bank is cleared before use by the clear pass of period 1
after a reset or restart, which loads every entry with zero. A four-state
simulation of the block may therefore start every flip-flop and every SRAM
word unknown. The project's four-state checks start so and show, after a
reset of four cycles, no unknown control output and no unknown payload or
response word: on the RTL, in a run of the workload case and in every run of
the bench (``make check-xprop``), and on the placed and routed netlists
(``make check-xprop-netlist``, which also runs the netlist with its
flip-flops started from random known values), and ``make signoff`` runs them
on the final netlist of the layout delivered.

Before commit 28f9a87 the clear XORed each entry with itself, which clears
any known value but keeps an unknown one unknown: a four-state run of that
netlist from unknown states drove ``pay_valid`` unknown from cycle 11,013 and
sent no payload, and the bench's ``workload`` run, four-state on that RTL,
ended with ``OUTER_FIXES`` at 0 (record X1). Netlists of that RTL need their
flip-flops started from known values.

Estimates
---------

Both SRAM macros have only a typical-corner Liberty view and no layout. Every
timing figure that passes through them is an estimate at SS and FF, derated
by 10%, and every power and drop figure rests on the SRAM power estimates
above. The kit has no antenna rules, so the block was checked for none.

Sign-off compares the RTL with the layout by proof for all but 61 of its
61,834 compare points (bits of the builder's row syndrome), which rest on
20,000 random cycles. The project's own equivalence check of the routed
netlist is a full proof. Sign-off runs the kit's DRC deck on 135 of the
die's 672 windows, as it draws them, and not on the whole layout.
