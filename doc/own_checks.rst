Post-route checks
=================

Akutan-TMU is built in two levels. ``tmu_bank`` is hardened once and placed
three times in ``tmu_top`` (instances ``g_bank[0].u_bank`` to
``g_bank[2].u_bank``). Each level is timed alone in sign-off, where the top sees
the bank through its timing view. The project's own checks read both levels
together after routing, with the bank's netlist and parasitics at every copy,
so that paths and clock trees that cross the bank edge are measured as built.

Inputs
------

Every check reads the final files of both levels. A check that cannot read one
of them fails.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``build/BLOCK/final.v``
     - routed netlist, without fill and tap cells
   * - ``build/BLOCK/final.spef``
     - parasitics extracted by OpenRCX with the kit's ``rcx_patterns.rules``.
       ASAP7 has one RC set, so one SPEF serves every corner.
   * - ``build/BLOCK/final.odb``
     - routed and filled database
   * - ``constraints/tmu_top.func.sdc``, ``constraints/tmu_top.shift.sdc``
     - constraints of the two modes, in ps and fF

The flat design is linked in OpenSTA from both netlists, so every bank copy is
a module instance and never a black box. The number of copies must equal
``NUM_BANKS`` in ``rtl/tmu_pkg.sv``. The top's SPEF is read first and the bank's
SPEF once per copy with ``read_spef -path``. A driver that has loads but no
parasitics stops the run, and so does a driver whose parasitics miss some of
its loads. ``::clock_tree_built`` is set before the SDC is
read, so the port budgets are placed at the mean clock arrival of the built
tree, and every clock is propagated. Each corner (SS, TT, FF) and mode runs in
its own session, with the kit Liberty of that corner and the macros' Liberty
(``fakeram_256x128``, ``fakeram7_256x34``, ``fakeregfile_64x64``,
``fakeregfile_32x46``). At most four sessions run at once, fewer when
``THREADS_CHECKS`` is set lower. The fault run below runs as many cases at
once, each in one session.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Check
     - Command
     - Limit
   * - flat timing
     - ``make check-flat-timing``
     - no negative setup or hold slack in any clock group, corner or mode
   * - hold table
     - ``make check-hold-table``
     - no negative hold slack between any pair of clocks, or of clock trees
       in shift mode, hold buffers at most 10% of the standard-cell area at
       each level and both together
   * - clock targets
     - ``make check-clocks``
     - skew at most 80 ps and insertion at most 350 ps in every domain,
       register and SRAM clock pins alike, ``core_clk`` and ``hif_clk`` mean
       and maximum insertion within 30 ps
   * - SLVT share
     - ``make check-slvt``
     - SLVT cells at most 35% of the standard cells at each level and both
       together
   * - flat utilization
     - ``make check-utilization``
     - reported against the 52% starting target, fails only when it cannot
       read its inputs or the figure lies outside 0 to 100%

``make check-own`` runs all five and ``make check-own-fault`` runs the fault
run below. Each check prints one ``PASS`` or ``FAIL`` line and exits non-zero
on a miss. The scripts can also be run directly (``scripts/flat_timing``,
``scripts/hold_table``, ``scripts/clock_targets``, ``scripts/slvt_share``,
``scripts/flat_utilization``) from the repository root.

In shift mode the checks load the shift constraints and then leave
``scan_en`` free. OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so with ``scan_en`` under case analysis every register
behind a gate drops out of the timing; sign-off times through the gates. The
shift constraints' own false path to the scan flops' D pins keeps the
functional paths out. On the closure pass's final files this took the hold
table's FF shift row from +2.1 ps on 16,028 endpoints to -63.8 ps on 45,520,
838 below zero, which is sign-off's own figure for those files (run record
*Release pass*).

Flat timing
~~~~~~~~~~~

The worst and total negative slack of setup and hold are reported per
capture clock group at each corner and mode into
``build/checks/flat_timing.txt``. The groups are ``core_clk``, ``hif_clk``,
``pkt_clk`` and ``apb_clk`` in functional mode and ``scan_clk`` in shift mode.
A row ``all`` covers every path group together, so a path moved into a group
of its own is still held to zero.
Note that a hold path inside a bank can read 4 to 6 ps worse flat than in the
bank alone, because the flat run sees the top's clock tree ahead of the bank's
own. The flat figure is the one held to zero.

Hold table
~~~~~~~~~~

The hold table is written to ``build/checks/hold_table.txt``, and its first
line names the script and the inputs. For every corner, mode and domain pair
(launch clock to capture clock) it gives the number of hold endpoints, the
worst hold slack, the total of the negative slacks and the number of
endpoints below zero. Each endpoint counts once, at its worst path. Ports and
macro pins count under the clock of their input or output delay and of their
clock pin. Pairs between asynchronous domains carry no hold check and are
left out. Every clock of the mode must capture at least one endpoint
(``core_clk``, ``hif_clk``, ``pkt_clk`` and ``apb_clk`` in functional mode,
``scan_clk`` in shift mode), so a domain whose checks were cut away fails
the table.

In shift mode ``scan_clk`` clocks every register and macro, so a single
``scan_clk`` row would hide the hops between the functional trees and the
register files whose two clock pins sit on different trees. The shift rows are
therefore split by tree, and read for example ``scan_clk/core`` to
``scan_clk/hif``. ``test_mode`` selects ``scan_clk`` into each tree through
one of four test clock muxes. Each shift session walks the clock network
forward from the output of each mux, through buffers, inverters and clock
gates (``ICG`` cells, from ``CLK`` to ``GCLK``) and into the bank instances,
and notes the tree of every pin it reaches. The launch side of an endpoint's
worst path takes the tree of the clock pin that launches its start point. The
capture side takes the tree of the clock pin of its hold check, so a register
file's input counts under ``rclk`` or ``wclk`` as its check arc says. Ports
form a class of their own, although their budgets count from the clock pin of
a register on one of the trees.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Class
     - Start and end points
   * - ``core``
     - behind ``u_clock_reset.u_core_clock_mux.u_cell``, with every register
       and SRAM of the banks
   * - ``hif``
     - behind ``u_clock_reset.u_hif_clock_mux.u_cell``
   * - ``pkt``
     - behind ``u_clock_reset.u_pkt_clock_mux.u_cell``
   * - ``apb``
     - behind ``u_clock_reset.u_apb_clock_mux.u_cell``
   * - ``port``
     - input and output ports

The session stops when a register or macro clock pin lies on no tree or on
two, when a register inside a bank lies off the ``core`` tree, or when a
path's start or end point has no clock pin on a tree, so no endpoint is left
out of the table unseen. Each of the four trees must capture
at least one endpoint in shift mode, as each clock must. The classification
reads the paths that the loaded constraints give and changes no timing, and
the session log gives the number of register and macro clock pins on each
tree. Functional rows stay per clock.

Hold buffers are found by the name that ``repair_timing -hold`` gives them
(``hold`` followed by a number). Their count and area are given for each
level and for both levels, and their area is compared with the standard-cell
area, which counts every cell except macros, fill, decap and tap cells,
against the specification's budget of 10%. The figure for both levels counts
the top and three bank copies.

Clock targets
~~~~~~~~~~~~~

The sinks are every register clock pin and every SRAM clock pin, read and
write, of the top and of each bank copy. For each sink the latest arrival of
its active edge is taken, with the late derate of the SDC. A write clock
launches nothing, so its rising edge is taken. Skew is the latest minus the
earliest of these arrivals in one domain, insertion is the latest, and the
``core_clk`` against ``hif_clk`` figures use the mean and the latest of the
same sinks. Every SRAM clock pin over 350 ps is also named in a miss of its
own. An SRAM clock pin that no clock reaches stops the session. Clock gates
are not sinks and are left out.

A table is printed for each corner and written to
``build/checks/clock_targets.txt``. It gives each domain's register and SRAM
pin counts and its figures, and lists every SRAM clock pin with its latency
and its offset from the mean of its domain's registers. A skew miss names its
earliest and latest sink, so a miss set by an SRAM clock held ahead of its
tree on purpose reads as such.

SLVT share and flat utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both read ``final.odb`` of each level. An SLVT cell is one whose master name
ends in ``_SL``, and the share is counted in cells over the standard cells
defined as above. The share by area is printed beside it. Flat utilization
adds the standard cells and tap cells of the top and of three banks, and every
SRAM macro at both levels, over the top's core area.

Fault run
---------

``scripts/own_checks_fault.sh`` gives each check a bad input under
``build/checks/fault`` and requires it to fail with the expected message.
Every check is also run on the unchanged inputs, and a message that this run
already prints does not count as a refusal. The timing checks run at SS in
functional mode, and the hold table's cases for the clock trees at SS in
shift mode. A run over fewer corners or modes never passes.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - Bad input
     - Expected message
   * - flat timing
     - ``core_clk`` and ``scan_clk`` period cut to 400 ps
     - ``miss: SS func core_clk setup``
   * - flat timing
     - top netlist without its last bank instance
     - ``tmu_bank instances in``
   * - flat timing
     - bank netlist without the ``tmu_bank`` module
     - ``is a black box``
   * - flat timing
     - bank SPEF cut after its first net
     - ``partially annotated`` or ``no parasitics``
   * - hold table
     - hold uncertainty of 400 ps
     - ``miss: SS func core_clk -> core_clk hold``
   * - hold table
     - bank database with a fifth of its cell area named as hold buffers
     - ``miss: tmu_bank: hold buffers take``
   * - hold table
     - functional constraints with every hold check into ``hif_clk`` cut
     - ``miss: SS_func: no hold endpoint captured by hif_clk``
   * - hold table
     - shift constraints with every hold check behind the ``apb`` test clock
       mux cut
     - ``miss: SS_shift: no hold endpoint captured by scan_clk/apb``
   * - hold table
     - top netlist with the clock pin of its first flop tied low
     - ``on no test clock tree``
   * - clock targets
     - the cell driving ``g_bank[0].u_bank/core_clk`` derated to eight times
       its delay
     - ``miss: SS core_clk: skew``
   * - clock targets
     - the cell driving the clock pin of ``g_bank[0].u_bank``'s bucket RAM
       derated to twenty times its delay
     - ``miss: SS func core_clk: SRAM clock pin ... limit 350 ps``
   * - SLVT share
     - every bank cell with an SLVT twin swapped to it
     - ``miss: tmu_bank: ... are SLVT``
   * - flat utilization
     - bank database missing
     - ``cannot read``
   * - flat utilization
     - bank database cut to its first MiB
     - ``tmu_bank session ended``

Development inputs
------------------

Before the final files exist, ``scripts/own_checks_dev.sh`` builds stand-ins
under ``build/checks/dev`` from each level's placed database. It builds a
clock tree, repairs hold at the bank, and writes the netlist, a SPEF estimated
from placement and the database. The top's hold is not repaired, because
against the bank's timing view it reads hold violations of more than 1 ns at
the bank inputs that the flat netlist does not show. The stand-ins therefore
fail the timing checks. The checks read them when
``CHECK_INPUTS`` is set to ``build/checks/dev``, write their tables to
``build/checks/dev/checks`` and name the inputs on their result line. The
results of inputs outside ``build/``, such as a reference build of an earlier
pass, go to ``build/checks/inputs/NAME`` after the last part of their path,
so the inputs are never written. The make targets always set ``CHECK_INPUTS``
to ``build`` and name every corner and mode.
