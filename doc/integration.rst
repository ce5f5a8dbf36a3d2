Integration notes
=================

``cdu`` goes into the tile as one hard block of 379.944 x 256.770 um. It
contains the four ``cdu_bank`` partitions, the crossbar, the task tracking,
the abort walker, the register port and three SRAMs, and it runs on the core
clock ``clk`` at 800 MHz, with the register port on its own asynchronous
``reg_clk`` at 100 MHz. Its signal pins sit on the south, north and east
edges, and its supply comes in from above on M9. The tile cannot route over
the block below M8.

The RTL of the block mends design review B10 in the task table, in the case
where eighth lines of other tasks pass the log append too (run records
"Overflow slots that hold only ninth lines" and "Hold and skew of the routed
clock balance"). That RTL has not yet been laid out to the end. The last
complete layout is runs bank-22 and top-38, one ``make signoff THREADS=12``
from a fresh clone of commit 69b3956, judged by ``signoff run --record``,
whose task table still holds a first touch behind its bank's full overflow
slot while an eighth line of another task passes the log append. The
partition gives SIGNOFF PASS. The top meets setup, hold, slew and
capacitance at every corner in both modes, and its IR check is open on a fault of the sign-off command, so
the block is not signed off (see Open items). Figures that name no
run come from runs bank-18 and top-33, the build of release 1.0 (run record
"Release 1.0"), whose floorplan, pins, constraints and flow the current build
shares. Every slack, power and IR figure rests on the fakeram SRAM models and
is an estimate (see Limits of the views).

Hand-off files
--------------

``make views`` builds the views of both levels into ``build/cdu_bank/views/``
and ``build/cdu/views/``. ``make cdu_bank-views`` and ``make cdu-views`` build
one level each, and the top's target builds the partition's views first,
because the top is placed and routed against them. The views target writes
or copies every file in the table, from the sources that the table names.

.. list-table::
   :header-rows: 1

   * - View
     - File, for LEVEL ``cdu_bank`` and ``cdu``
     - Source
     - Status
   * - Abstract
     - ``LEVEL.lef``
     - Written from the routed database at the slow corner
     - Written
   * - Timing model, one per corner
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Written from the routed database and its parasitics with the
       functional constraints, one session per corner
     - Written
   * - Layout
     - ``LEVEL.gds``
     - Copy of the level's GDS (``make LEVEL-gds``). The top's GDS contains
       the partition's layout.
     - Written
   * - Netlist
     - ``LEVEL.v``
     - Copy of the final netlist (``make LEVEL-final``), without taps and
       fillers. The top's netlist instantiates ``cdu_bank`` by name.
     - Written
   * - Parasitics, one per corner
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Copies of the final extraction (``make LEVEL-final``). The top's
       files leave the partitions' nets out.
     - Written
   * - Constraints, one per mode and corner
     - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - Written from the flow's constraints on the routed level by
       ``flow/handoff_sdc.tcl``, with the port budgets' clock reference
       resolved to numbers, so they read without the sign-off command's
       installation. ``make check-handoff`` reads each level's views alone
       in plain OpenSTA and matches sign-off's worst setup and hold slack
       at SS and FF to 0.05 ps (runs bank-18 and top-33).
     - Written
   * - Set-up script with its cell lists
     - ``LEVEL_setup.tcl``, ``LEVEL_dont_use.txt``,
       ``LEVEL_clock_buffers.txt``, ``LEVEL_hold_buffers.txt``,
       ``LEVEL_fill.txt``
     - Reads the kit's RVT and LVT Liberty of one corner, the SRAM views, the
       partition's views at the top, the netlist, constraints and
       parasitics, and sets the flow's cell lists
     - Written

To time the block flat, the tile reads ``cdu.v`` and ``cdu_bank.v``, then
``cdu_CORNER.spef`` at the top and ``cdu_bank_CORNER.spef`` once under each
of ``u_bank0`` to ``u_bank3``. This is what the project's flat timing check
does.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Core inset (um)
     - Placement
   * - ``cdu``
     - 379.944 x 256.770
     - 97,558
     - 1.08
     - In the tile
   * - ``cdu_bank``
     - 104.382 x 105.300
     - 10,991
     - 0.54
     - ``u_bank0`` at (158.112, 31.296), ``u_bank1`` at (274.464, 31.296),
       ``u_bank2`` at (158.112, 148.560), ``u_bank3`` at (274.464, 148.560),
       all R0

The partitions form a 2 x 2 block in the east of the top with channels of
11.97 um. The access log stands against the west edge at (1.080, 89.088),
mirrored, and the task table and child list stand at (57.410, 213.648) and
(57.410, 167.664). Positions are lower left corners in um from the block's
origin.

The top has 539 signal pins, all at the die edge. The pin script puts the
register port with ``reg_clk`` and ``reg_rst_n`` on the east edge below
``u_bank1``, the task unit links on the north edge above the west column, and
every other pin on the south edge east of the west column.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position along the edge (um)
     - Layers
     - Clock
   * - ``core_req_*``, ``core_verdict_*``
     - south
     - x 146.1 to 171.6
     - M5, M7
     - ``clk``
   * - ``clk``
     - south
     - x 165.276
     - M5
     -
   * - ``rst_n``
     - south
     - x 166.524
     - M5
     - asynchronous
   * - ``scan_en``
     - south
     - x 167.004
     - M5
     - static
   * - ``scan_in``, ``scan_out``
     - south
     - x 165.4 to 310.3
     - M5
     - of the chain
   * - ``task_*``
     - north
     - x 29.5 to 113.1
     - M5, M7
     - ``clk``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, ``reg_error``
     - east
     - y 1.1 to 31.1
     - M4, M6
     - ``reg_clk``
   * - ``reg_clk``
     - east
     - y 30.672
     - M6
     -
   * - ``reg_rst_n``
     - east
     - y 30.684
     - M4
     - asynchronous

The port budgets are those of the specification (section Clocks). The scan
ports take the core ports' budgets (500 ps in, 560 ps out) against the clock
of their chain, in both modes. Every budget and the minimum delay of 0 ps on
each port count from the mean clock arrival at the top's registers, which is
given under Clocks.

The partition's 267 signal pins (167 in, 100 out) are all on its south edge
on M3 and M5, between x 20.2 and 78.3 um. Only the top connects to them.

Layers and blockages
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Clock tree
     - Supply
     - Blocked in the abstract
   * - ``cdu_bank``
     - M2 to M6
     - M3 to M6
     - M1 and M2 rails, M5 straps, M6 straps and pins
     - M1 to M5 whole, M6 but for nine bands
   * - ``cdu``
     - M2 to M7, none on M8 or M9
     - M5 to M7
     - M1 and M2 rails, M5, M6 (not over the partitions), M7, M8, M9 straps
       and pins
     - M1 to M7 whole, M8 and M9 over the supply strap pairs

Both abstracts also carry the cells' threshold-voltage implant shapes (RVT and
LVT) as obstructions. There is no SLVT shape at either level. Placement
blockages inside the block (2 um halos round every macro) do not reach the
tile.

M6 tracks over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition keeps one third of its M6 tracks free for the tile's network
bus. Its floorplan blocks 64 of every 192 tracks (0.064 um pitch) in bands
across its whole width, and its abstract leaves exactly those bands open. The
partition's supply straps run between the bands. M6 is horizontal, so each
band runs east to west over a whole row of partitions.

.. list-table::
   :header-rows: 1

   * - Band
     - y in ``cdu_bank`` (um)
     - y over ``u_bank0`` and ``u_bank1`` (um)
     - y over ``u_bank2`` and ``u_bank3`` (um)
   * - 1
     - 2.544 to 6.640
     - 33.840 to 37.936
     - 151.104 to 155.200
   * - 2
     - 14.832 to 18.928
     - 46.128 to 50.224
     - 163.392 to 167.488
   * - 3
     - 27.120 to 31.216
     - 58.416 to 62.512
     - 175.680 to 179.776
   * - 4
     - 39.408 to 43.504
     - 70.704 to 74.800
     - 187.968 to 192.064
   * - 5
     - 51.696 to 55.792
     - 82.992 to 87.088
     - 200.256 to 204.352
   * - 6
     - 63.984 to 68.080
     - 95.280 to 99.376
     - 212.544 to 216.640
   * - 7
     - 76.272 to 80.368
     - 107.568 to 111.664
     - 224.832 to 228.928
   * - 8
     - 88.560 to 92.656
     - 119.856 to 123.952
     - 237.120 to 241.216
   * - 9
     - 100.848 to 104.944
     - 132.144 to 136.240
     - 249.408 to 253.504

The bands span x 158.112 to 262.494 um over ``u_bank0`` and ``u_bank2``, and
x 274.464 to 378.846 um over ``u_bank1`` and ``u_bank3``. That is 576 tracks
in each row. The upper row sits 16 nm (a quarter of the M6 pitch) off the
lower row's track grid, because the partitions are stepped on the SRAMs'
0.048 um pin pitch.

The top's router may use the bands, and on run top-33 it did. We read the M6
wires and straps of the top's routed layout against every band track:

.. list-table::
   :header-rows: 1

   * - Row
     - Tracks free over the west partition
     - Tracks free over the east partition
     - Tracks free from x 158.112 um to the east edge
   * - ``u_bank0``, ``u_bank1``
     - 549 of 576
     - 571 of 576
     - 444 of 576
   * - ``u_bank2``, ``u_bank3``
     - 576 of 576
     - 576 of 576
     - 500 of 576

Most of the tracks lost across the whole width are taken in the 12 um
channel between the partitions, by the top's wires and by its own M6 supply
straps (5.4 um pitch, about ten tracks a band), which run everywhere outside
the partitions. West of x 158.112 um the
top uses M6 for its grid and its own wiring, so no band continues to the west
edge. The top's abstract blocks M6 over the whole die, so a tile router that
reads it sees none of these tracks (see Open items).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Tree
   * - ``clk``
     - south, x 165.276, M5
     - 1.25 ns
     - 10 ns
     - One tree in each partition, and the top's tree to the partitions'
       clock pins, its SRAMs and its registers
   * - ``reg_clk``
     - east, y 30.672, M6
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - The top's register port only, 57 registers

The top balances its registers against the registers inside the partitions.
The partitions' clock pins are therefore fed early by the partitions' inner
latency, and the top's registers come late. The tile's tree must balance
against the mean arrival at the top's registers, because that is where the
port budgets count from. The table holds every clock insertion figure.

.. list-table:: Clock insertion, run top-33 (ps from the clock pin)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, mean at the top's registers, which the tile's tree balances
       against
     - 660.2
     - 493.3
     - 397.9
   * - ``clk``, mean at every register and SRAM of both levels
     - 646.5
     - 484.4
     - 392.0
   * - ``clk``, earliest register (early arrival)
     - 568.1
     - 420.0
     - 336.4
   * - ``clk``, latest register (late arrival)
     - 745.5
     - 560.7
     - 457.6
   * - ``clk``, earliest and latest SRAM clock pin
     - 577.8, 733.8
     - 439.9, 557.6
     - 354.4, 461.9
   * - ``clk``, insertion and skew by the layout check, as the specification
       defines them (section Clock tree targets)
     - 745.5, 167.7
     - not run
     - 457.6, 103.2
   * - ``clk``, ``min_clock_tree_path`` and ``max_clock_tree_path`` of the
       timing view (rising edge)
     - 391.2, 684.9
     - 293.0, 519.2
     - 237.1, 277.4
   * - ``reg_clk``, mean at its registers
     - 125.4
     - 90.3
     - 70.7
   * - ``reg_clk``, earliest and latest register
     - 110.2, 150.6
     - 79.7, 107.6
     - 62.7, 83.6

The two rows of means at the top's registers (the first ``clk`` row and the
first ``reg_clk`` row) are the port budgets' reference that ``signoff run``
recorded for top-33. We measured the other rows but the last two ``clk`` rows
with OpenSTA on the routed netlists and extracted parasitics of runs top-33
and bank-18, flat (each partition instance linked to the partition's netlist
and parasitics), with the functional constraints and propagated clocks. The
mean takes each register midway between its early and late arrival, as the
constraints' reference does. The layout check row is from the project's
layout check (``make check-layout``), which reads the top alone with the
partitions through their timing views. The timing view row is read from
``cdu_CORNER.lib``. Its minimum is below its maximum at every corner, but
neither value is the insertion delay that the tile's tree should balance
against (see Limits of the views).

Clock gating is internal. Each wide group of registers that loads under an
enable is clocked through the kit's ICG cell behind the ``cdu_clock_gate``
wrapper, 76 at the top and 38 in each partition. Every gate takes ``scan_en``
as its test enable, so the tile only has to hold ``scan_en`` at 0 in
functional operation.

``reg_clk`` and ``clk`` are asynchronous, and the tile may derive them from
any sources. The register port crosses into ``clk`` by a four-phase handshake
(interface specification, section Registers). The request passes a two-stage
synchronizer into ``clk``, the address and data are held by the master and
sampled only after the synchronized request has risen, and the acknowledge
passes a second two-stage synchronizer back into ``reg_clk``. The
constraints bound each crossing to one ``clk`` period with
``set_max_delay -ignore_clock_latency`` and waive only its hold check. At the
tile the two clocks should stay unrelated, and a clock group or a false path
between them would remove that bound. The register port is timed at 10 ns,
so ``reg_clk`` must not run faster than 100 MHz.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Domain
     - Minimum length
     - Path inside
   * - ``rst_n``
     - south, x 166.524, M5
     - ``clk``
     - 8 ``clk`` cycles
     - Two-stage synchronizer, one distribution register at the top and one
       in each partition
   * - ``reg_rst_n``
     - east, y 30.684, M4
     - ``reg_clk``
     - 8 ``reg_clk`` cycles
     - Two-stage synchronizer

Both resets are active low and may be asserted at any time, without regard to
the clock. The clock of the domain must run while its reset is asserted,
because the reset only takes effect through the synchronizer. The minimum
lengths are derived in the specification (section Resets). After ``rst_n``
the banks clear their SRAMs, and ``core_req_ready`` and
``task_commit_ready`` stay 0 for at most 262 ``clk`` cycles after it rises
(interface specification, section Resets). The four-state simulation of
top-33 measures 261 ``clk`` cycles at most. ``STATUS`` shows the block
initialised once they are done.

Each reset clears its own domain alone (interface specification, section
Resets). After ``rst_n`` alone, every request and commit accepted before the
reset is lost with its verdict and report, so the cores and the task unit
must drop whatever they still wait for. The simplest way is to reset them
with the block. A register access in progress is performed again after
``rst_n`` and returns the outcome on the state after the reset, unless its
``reg_ack`` rises less than two ``reg_clk`` cycles and four ``clk`` cycles
after ``rst_n`` falls, when it may return its outcome from before the reset.
A master that must know whether a ``HASH_CTRL`` write survived a core reset
reads the register back. After ``reg_rst_n`` alone, the
``clk`` side is untouched, the master must hold ``reg_req`` low during the
reset, and a write that the reset cut short may or may not have taken effect.

Task unit
---------

The task unit sits across the tile, and its links enter on the north edge.
They have the largest budgets of the block (specification, section Clocks),
and little margin is left on them. In sign-off of run top-33 the input
``task_report_ready`` misses setup by 9.9 ps at the slow corner on its way to
a clock gate of the register port, the second worst path of the top. Flat
timing reads the same path with margin, because it counts the port budgets
from a different reference (see Open items).

The CDU cannot check the task unit, and it gives wrong outcomes without any
error when the task unit breaks the rules of the interface specification
(section Rules for the task unit). These cover when a commit may be offered,
when an ID may be reused after its report, which timestamps a begin may
carry, and which parents a begin may name. The sections Commits and Reports
say when a commit is taken or discarded and when the report frees the ID.
The latency bound of begins, with two cycles added for each begin ahead at
the task table, is in section Verdict.

Scan
----

Scan is full. Every flip-flop is a scan flop except the first stages of the
four synchronizers (two in each clock domain). Each chain stays within one
clock domain. The scan flop has only an inverted output. Every chain but
chain 8 has an odd number of flops and delivers the complement of what it
shifts in, and chain 8, with an even number, delivers its input unchanged.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Flops per chain
   * - 0 to 7
     - Partition b on chains 2b and 2b + 1
     - ``clk``
     - 1,617
   * - 8, 9
     - Top
     - ``clk``
     - 3,418 and 3,419
   * - 10
     - Top, register port
     - ``reg_clk``
     - 55

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. In the shift mode
``scan_en`` is 1, which also opens every clock gate, and both clocks run at
10 ns. The longest chain takes 3,419 cycles (34.2 us) to load. The scan shift
simulation (``make scan-sim``) passed on runs bank-18 and top-33 with both
clocks pulsed together and both resets held asserted. Only the functional
and shift modes are constrained, and ``scan_en`` is held constant in both, so
its own timing is not checked (see Limits of the views).

Power
-----

.. list-table::
   :header-rows: 1

   * - Net
     - Level
     - Layer and direction
     - Straps
     - Width (um)
     - Centres (um)
   * - ``VDD``
     - ``cdu``
     - M9, vertical, pins
     - 35
     - 1.6
     - x = 9.48 + 10.8 k for k = 0 to 34, from y 1.071 to 255.699
   * - ``VSS``
     - ``cdu``
     - M9, vertical, pins
     - 35
     - 1.6
     - x = 7.08 + 10.8 k for k = 0 to 34, from y 1.071 to 255.699
   * - ``VDD``
     - ``cdu``
     - M8, horizontal, blocked in the abstract
     - 24
     - 1.6
     - y = 5.48 + 10.8 k for k = 0 to 23
   * - ``VSS``
     - ``cdu``
     - M8, horizontal, blocked in the abstract
     - 24
     - 1.6
     - y = 3.08 + 10.8 k for k = 0 to 23
   * - ``VDD``
     - ``cdu_bank``
     - M6, horizontal, pins
     - 16
     - 0.288
     - y = 8.024 + 12.288 k and 11.624 + 12.288 k for k = 0 to 7
   * - ``VSS``
     - ``cdu_bank``
     - M6, horizontal, pins
     - 16
     - 0.288
     - y = 7.640 + 12.288 k and 11.240 + 12.288 k for k = 0 to 7

The top's grid joins the partitions' M6 straps from its M7 straps. M9 is thin
in the kit (0.4 ohm a square), so M8 and M9 carry a VDD and VSS pair every
10.8 um.

Both IR analyses assume that the supply comes from bumps straight above the
block. Each rail has a square lattice of 43.2 um pitch, with the VSS lattice
shifted by half a pitch both ways, which gives 54 VDD and 45 VSS bumps. VDD
bumps sit at x = 9.48 + 43.2 i and y = 10.8 + 43.2 j, VSS bumps at
x = 28.68 + 43.2 i and y = 32.4 + 43.2 j. Each bump lands on the nearest M9
strap of its net, and its 16 um pad feeds the strap at five points 3 um
apart, each an ideal source at 0.7 V. Here i runs from 0 to 8, j from 0 to 5
for VDD and from 0 to 4 for VSS. ``make power-sources`` writes these
points from the floorplan into ``signoff/cdu_power_sources.toml``, which
sign-off and ``make ir-flat`` both read. A tile that feeds the block
otherwise must run both analyses again with its own sources. Any drop ahead
of the bumps is the tile's, and none of the figures below counts it.

``signoff run`` takes the power at the activity of the testbench's workload
run, at the typical corner. For each SRAM it adds the figure that the
requirements give (specification, section Power) to the power of the fakeram
model. The model gives every size the same internal power per clock edge,
about 2.3 mW at this workload, so the totals count each SRAM at more than the
requirements' figure. The last column takes the SRAMs at the requirements'
figures alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Total by ``signoff run``
     - SRAMs in it
     - Total with the requirements' SRAM figures
   * - ``cdu_bank`` (run bank-18)
     - 19.5 mW
     - 18.3 mW
     - 10.2 mW
   * - ``cdu`` with four partitions (run top-33)
     - 103.1 mW, 147 mA a rail at 0.7 V
     - 87.0 mW
     - 59.1 mW, 84 mA a rail

The static IR limit of 3% per rail is shared as 1% inside a partition, from
its M6 pins to its cells, and 2% at the top, from the bumps to the
partitions' M6 straps and the top's own cells (specification, section
Power).

.. list-table::
   :header-rows: 1

   * - Part of the supply path
     - Share
     - Measured
     - Run and check
   * - Partition, pins to cells
     - 1%
     - 0.31%
     - bank-18, ``signoff run``
   * - Top, bumps to the partitions' straps
     - 2%
     - 0.84% on VDD, 0.93% on VSS
     - top-33 with bank-18, ``make ir-flat``
   * - Top, by the sign-off command's IR check
     - 2%
     - 2.55% on VDD, 2.74% on VSS (a fault of the command, see Open items)
     - top-33, ``signoff run``
   * - Both levels, bumps to any cell
     - 3%
     - 1.61% on VDD, 1.63% on VSS
     - top-33 with bank-18, ``make ir-flat``

``make ir-flat`` places each partition's grid, cells and SRAMs in the top and
solves both levels together at the typical corner. It loads the cells at
OpenSTA's default activity (44.8 mW at the top and 3.1 mW in each partition)
and the SRAMs at the requirements' figures (43 mW), 100.3 mW in all.

Limits of the views
-------------------

* The SRAMs are the kit's fakeram macros, 16 in the partitions and 3 at the
  top. Their single typical timing view serves every corner, so the
  constraints of both modes at both levels derate their cells by 10% each way
  (early 0.90, late 1.10), and every slack and timing view that includes them
  is an estimate. These derates name the fakeram cells, so they must change
  with the macros.
* The fakeram macros have no layout. The GDS holds them as empty cells, and
  DRC and LVS took them as their LEF pins. Integration must put the real
  macros in their place and then run timing, power, IR, DRC and LVS again.
  They are ``u_lookup.u_tag0.u_macro``, ``u_lookup.u_tag1.u_macro``,
  ``u_lookup.u_record0.u_macro`` and ``u_lookup.u_record1.u_macro`` in each
  partition, and ``u_task_table.u_log.u_macro``,
  ``u_task_table.u_table.u_macro`` and ``u_task_table.u_child.u_macro`` at
  the top.
* The fakeram models give every size the same internal power per clock
  edge, so they are no measure of the macros' power. Sign-off adds the
  requirements' figure to it, and ``make ir-flat`` uses that figure alone.
* The timing views are written in the functional mode, so ``scan_en`` and
  the scan ports of the ``clk`` chains have no arcs in them. Shift timing at
  the tile needs the netlists and parasitics with the shift constraints.
  The views have no power data, and their area attribute is the cells' area
  (34,602 um2 for the top), not the die's.
* The clock tree path values of the top's timing views are not the block's
  insertion delay. The minimum lies below every measured register and SRAM
  arrival at every corner. The maximum lies about 25 ps after the mean at the
  top's registers at SS and TT, and about 120 ps before it at FF, below even
  the earliest register. A tool that took the maximum as the block's
  insertion delay would clock the top's registers about 25 ps earlier than
  the budgets assume at the slow corner and about 120 ps later at the fast
  one. The tile's tree should use the mean in the clock insertion table.
* The three parasitic files of a level hold one extraction, because the kit
  has one set of extraction rules.
* The flow's constraints, which the present views copy, take their port
  reference from the sign-off command's ``sdc.tcl`` (``at_mean_arrival``),
  so they cannot be read without it.
* OpenSTA passes no clock through an ICG whose test enable is held at 1, so
  with the shift constraints every gated register goes untimed. The project's
  flat timing lifts the case analysis on ``scan_en`` in that mode.
* No capture mode is constrained. ``scan_en`` is held constant in both modes,
  so nothing checks its own arrival at the scan flops or clock gates.

Open items
----------

The block is not signed off. ``signoff/pending`` lists each miss with its
figure and cause, and the README (section Open items) describes them. These
matter at integration.

* Flat timing (``make flat-timing``) of top-38 with bank-22 misses setup at
  SS by 1.6 ps in the functional mode, on the input ``task_report_ready`` to
  the register port's abort clock gate, where sign-off reads +13.2 ps on the
  same path. Hold is met flat in both modes, with +10.7 ps at SS and +3.6 ps
  at FF.
  The flat session counts the port budgets from the mean over every register
  and SRAM of both levels, where sign-off counts them from the mean over the
  top's own registers. The flow's ECO now estimates that difference and
  holds the paths from the inputs and to the outputs to it, which top-38
  predates (run record "Hold and skew of the routed clock balance").
* The top's static IR drop by the sign-off command reads 2.55% on VDD and
  2.74% on VSS against the top's 2%. This is a fault of the command, listed
  in ``signoff/pending`` under a ``tool:`` reason. Its check loads each
  partition's whole power at one node at the partition's centre, while the
  partition draws it through its own M6 straps over its whole area. The
  project's ``make ir-flat`` stands in for it. On top-38 with bank-22 it
  reads 0.84% on VDD and 0.93% on VSS up to the partitions' straps against
  the top's 2%, and 1.73% and 1.81% for both levels together against 3%.
* The layout check holds each level's clock skew to 100 ps and insertion
  delay to 400 ps, as the specification derives them (section Clock tree
  targets). The partition passes. The top misses both at both corners. On
  top-38 its skew is 205.7 ps at SS and 117.8 ps at FF, and its insertion
  delay 735.8 ps and 456.9 ps. The partitions' own trees take 239 ps at SS,
  so the top's part has 161 ps left for a reach of 253 um to the farthest
  partition's clock pin. The flow's ECO balances the routed clock, which
  top-38 predates. On the routed top of commit 42f32e9 (run top-39) the
  balance read 151.4 ps at SS and 110.8 ps at FF after its buffer round,
  because a long leaf net that it changed came out slower once routed again.
  The ECO now changes no clock net over 40 um. On a copy of top-39's routed
  layout that form read 149.2 ps at SS and 100.7 ps at FF once routed, and
  flat timing passed there, but no whole build of it has been timed yet
  (run records "Clock tree of the top against its targets" and "Hold and
  skew of the routed clock balance").
* The top's abstract blocks M6 over the whole die, and the top's router has
  put some of its wires in the partitions' M6 bands. The tile's network bus
  can use the bands only with an abstract of the top that opens them, and
  only on the tracks that the top has left free.
* The clock tree path values of the top's timing views do not agree with the
  measured insertion (see Limits of the views).
* The SRAMs must be replaced by real macros, as above.
