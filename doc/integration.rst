Kosrae-FEC integration notes
============================

Kosrae-FEC is delivered as one flat hardened block, ``kosrae_fec``, 208.224 by
313.2 um, with its own power grid up to M9, its clock tree and sixteen scan
chains. The chip places it as a macro, feeds its supplies from the bumps above
it, routes over it only in three M7 bands, and times it from its Liberty views
or flat from its netlist and SPEF. The ports and their protocols are in the
interface specification, and the plan, budgets and floorplan are in the
specification.

Views
-----

``make views`` writes the hand-off views into ``build/kosrae_fec/views`` from
the final database of the layout flow. Each Liberty view is written in a
session of its own that reads only that corner's libraries, because a model
written with both corners loaded takes the slow corner's delays into the fast
view and hides hold misses at the chip level. In release run S12 the
clock-to-output arcs of the 102 functional outputs read 471 to 653 ps in the SS
view and 246 to 347 ps in the FF view, at the first entry of each table.

=========================  =======================================================================
file                       content
=========================  =======================================================================
``kosrae_fec.gds``         the layout, merged with the standard cells' layouts; the SRAMs are
                           abstracts without layout, and their layouts are merged by the chip
``kosrae_fec.lef``         abstract: outline, signal pins, the supply pins on the M9 landing
                           straps, and obstructions on M1 to M9 outside the M7 bands
``kosrae_fec_ss.lib``      timing model at SS (0.63 V, 100 C), with the clock tree's insertion
                           delay in every arc
``kosrae_fec_ff.lib``      timing model at FF, written in its own session
``kosrae_fec.v``           netlist without filler, tap and decap cells
``kosrae_fec.spef``        parasitics of the final wiring
``kosrae_fec.sdc``         the ``func`` constraints, as the block was closed against them
``kosrae_fec_shift.sdc``   the ``shift`` constraints
``scan_chains.txt``        each chain's ports, length and inversion, and its flops in shift order
=========================  =======================================================================

The timing models are written from the functional constraints without their
driving cells, so that no arc holds an assumed driver, and the chip's own
drivers are timed at the block's pins. In both SDC files the port delays are
resolved against the block's tree: each names a register at the mean clock
arrival as its reference pin, so they serve flat timing of the netlist.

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
straps that fill each bump site's 20 by 20 um landing area inside the block,
the sites alternating between the nets as the bump map sets out. The chip
connects each landing area to its bump, and nothing else joins the block's
grid.

The workload of release run S12 takes 119.6 mW at SS, of which 83.1 mW is the
SRAMs' estimated power (6 mW per 256x256 and 1.5 mW per 256x32 macro at one
access per cycle). The block's static drop from the landing straps to the
rails is 0.98% of 0.63 V at that power and 1.23% at 1.25 times it, against 3%
per rail. The drop in the bumps and the package is not included. Both
figures rest on the SRAM power estimates.

Clock, reset and timing
-----------------------

``clk`` carries ``core_clk`` (889 ps) in ``func`` and ``scan_clk`` (10 ns)
in ``shift``. The block's tree takes ``clk`` at the south pin to every
register and SRAM. Release run S12 measured a mean insertion delay of 378 ps
at SS, and the port registers lie within 4.8 ps of the mean arrival at the
registers (sign-off's own measure gives 7.6 ps). The Liberty views carry
that latency in their arcs, so the chip balances its own registers against
the views' setup, hold and clock-to-output times, or times the block flat
from its netlist and SPEF.

The port budgets in the specification hold at the block's pins and count from
the clock edge at ``clk``, with the block's insertion delay inside the block.
The chip must deliver inputs and accept outputs within these windows.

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

``rst_n`` is synchronous and active low. It is registered three times inside
the block, so ``clk`` must run while it is low, and the ports open two cycles
after it is first sampled high (interface specification, reset).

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
flip-flops started from random known values). Layout R8 and its release run
S12 give the figures (``runs/``).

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
