Integration notes
=================

Alunite-PRACH is delivered as one hard block, ``prach``, for the uplink
accelerator, which places four of them. Each instance serves four receive
streams. This page lists what the surrounding design must provide and what it
receives.

Hand-off views
--------------

``make views`` builds the hand-off views from a clean checkout into
``build/views/``, all from the final layout, and ``make check-views`` then
checks each against that layout. Each check first refuses a damaged copy of
its view. The figures are those of run V17 on the layout of commit
``f501bed`` (``runs/views_17.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - view
     - file
     - built
     - checked (V17)
   * - layout
     - ``prach.gds``
     - the kit cells merged into the final DEF (``gds``), then copied
     - not by ``check-views``; DRC and LVS are the sign-off's
   * - abstract
     - ``prach.lef``
     - from the final database, every used layer blocked over the die
     - size 235.44 x 158.49 um and all 332 signal and 2 supply pins equal
       to the final DEF in name, direction, layer, edge and shape
   * - timing models
     - ``prach_ss.lib``, ``prach_tt.lib``, ``prach_ff.lib``
     - one session a corner with only that corner's cells, from the func
       constraints without the driving cell, shared gate inputs taken one
       by one as in the flat timing
     - all 1,746 port figures within 5 ps of flat timing (-2.21 to
       +1.55 ps), insertion within 1.8 ps (V18)
   * - netlist
     - ``prach.v``
     - the final netlist without fillers and taps
     - read by every check below
   * - parasitics
     - ``prach_ss.spef``, ``prach_tt.spef``, ``prach_ff.spef``
     - extracted in each corner's session, with the nets that have a driver
       alone added at no capacitance
     - every driven net of the netlist annotated at each corner (67,344
       nets), 2 unused outputs without a net
   * - constraints
     - ``prach_func.sdc``, ``prach_shift.sdc``
     - both modes written after reading them with the tree built
     - no object unmatched in either mode, and every endpoint timed in some
       mode (func leaves the 16 first scan inputs of the chains to shift)
   * - macro placement
     - ``prach_macros.txt``
     - instance, master, location and orientation of the 22 macros
     - not checked

The model check times a wrapper that holds one instance of the model against
the flat netlist with each corner's SPEF, one corner per session, with the
func constraints read as before the tree, so that the port budgets count from
the clock at the port in both. It compares the setup and hold slack of every
port and the minimum and maximum clock insertion, with a bound of 5 ps
either way. The models are written as the flat timing sees the block, with
the inputs of a gate that share a net taken one by one. Written with such
inputs switching together, they were up to 41 ps pessimistic at ``hrdata``
and ``smp_tready`` (V17). The scan ports carry no timing in func, which is
the only mode that the models hold.

The level above must read the models with the 5% cell derates of the block's
constraints. Their clock-to-output arcs are written without derates, while
their setup and hold values already hold them. With the instance left out of
the derates, the output setup slack came out up to 42 ps above the flat
figure at SS. The clock insertion in the models is the nominal one, and the
check compares it with the flat insertion without derates.

The SRAM macros are the kit's fakeram_256x64 and fakeram7_256x34 cells. Their
Liberty is typical only, so figures that depend on them are estimates. No
instance of the withdrawn fakeram7_2048x39 is in any netlist of the block.

Clocks and resets
-----------------

The three clocks are asynchronous to each other and to every other clock of
the accelerator. Each reset may be asserted asynchronously at any time, and a
pulse shorter than a clock period is still caught. The clocks must run while
a reset is low, because the reset reaches the logic of each domain at the
second or third edge of its clock after the pin falls, and leaves it at the
fourth edge after the pin rises. Ports close and open at those same edges. A reset of one domain alone is
allowed during traffic, and its effects are listed in the specification's
section on resets of one domain.

============  ==========  ===============================================
clock         period      source
============  ==========  ===============================================
core_clk      1.000 ns    core clock generator
sample_clk    8.138 ns    front end of the receive streams
hclk          2.500 ns    fabric clock of the AHB-Lite interconnect
============  ==========  ===============================================

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. The
block's insertion delay is given in its timing views, so the top-level clock
tree must balance it against the registers on the other side of each
interface.

=============  ==========  =======  =======  ==========
interface      clock       in       out      edge
=============  ==========  =======  =======  ==========
samples        sample_clk  4.0 ns   4.0 ns   west
AHB-Lite       hclk        1.1 ns   1.1 ns   north
report link    core_clk    0.45 ns  0.45 ns  east
test           shift       2.0 ns   2.0 ns   south
=============  ==========  =======  =======  ==========

AHB-Lite
--------

The block is an AHB-Lite slave with a 12-bit address. The system's
multiplexer must drive ``hready`` from this slave's ``hreadyout`` only in this
slave's data phases and high otherwise, and masters keep ``htrans`` IDLE while
``hresetn`` is low. Writes have one wait state, and a write to ROOT_DATA_HI
waits until the core has written the replica store. The register map is in
the interface description.

Report link
-----------

The link is a 64-bit valid/ready interface in the core clock domain with
registered outputs and a registered ready. The scheduler may hold
``rpt_ready`` low for any time. Reports are never lost while it does, and the
occasions that cannot be processed in that time are dropped and counted in
the next end-of-occasion record.

Test
----

``test_mode`` bypasses the reset synchronizers, and ``scan_en`` shifts the 16
scan chains, each in one clock domain. ``scan_in[i]`` and ``scan_out[i]`` are
the ends of chain ``i``. The chains hold mux-D scan flip-flops with an inverted
output, so a chain passes or inverts the data as its cells and repeaters
say. The shift check of the routed layout (run R12) found chains 0, 4, 5,
6, 8, 9 and 13 inverting and the others true. Shift runs at 100 MHz on
every clock.

Floorplan and power
-------------------

The block is a rectangle of about 3:2 with its pins on the edges named above.
A 20 x 20 um area at the north-east corner is kept free of cells and of wires
below M8, for the die's process monitor. Signals use M1 to M7. The M8 and M9
straps carry VDD and VSS, and the M9 straps, 11 a rail at a 21.6 um pitch,
are the block's supply pins, which the top must connect to its own grid along
their whole length. Fed so, the block's own static IR drop is 1.40% on VDD
and 1.31% on VSS (run F15), and the top's share of the 3% limit must leave
room for it.
