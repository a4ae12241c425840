Ondangwa-WIS implementation checks
==================================

The sign-off command judges timing, layout, power and the testbench, but several targets of the
specification are not among its checks. The project measures those with short scripts of its own, run on the flow's
databases and netlists. Every script prints its figure, exits with 0 when the target is met and with a
non-zero code on a miss. It also fails when it cannot read its input or finds nothing to measure, so a
check that cannot run never passes.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Script
     - Reads
     - Limit
     - Fails when
   * - ``check_utilization.tcl``
     - a database
     - 53% within one point at the floorplan, report only later
     - the figure is outside the band, or there is no core, cell or keep-out
   * - ``check_vt_share.tcl``
     - a placed database
     - SLVT at most 25% of cells
     - the share is above the limit, or there are no cells
   * - ``hold_buffers.tcl``
     - a database after hold repair
     - hold buffers under 10% of standard-cell area
     - the share is 10% or more
   * - ``clock_tree_report.tcl``
     - a database with its tree, one corner and one mode, the mode's SDC
     - see the clock tree section
     - any domain misses a limit, a sink or mux is not reached, or a sink has no clock arrival
   * - ``check_sram_gates.tcl``
     - the final database
     - each of the 32 macro clock pins driven by its own gate on the bank's enable
     - a pin is driven by anything but an ICG's GCLK, a gate drives another load or pin, the gate's enable
       and the macro's own enable have different sources, SE does not come from scan_en, or the count is
       not 32
   * - ``scan_shift_sim.sh``
     - a placed or routed database (or its netlist) and the flow's chain list
     - every shifted bit correct
     - a chain cannot be traced, differs from the chain list, or shifts a wrong bit
   * - ``four_state_sim.sh``
     - the synthesized netlist, or the RTL
     - no unknown control output after reset
     - a control output is X or Z in any sample after every reset has been released
   * - ``mode_change_sim.sh``
     - the final netlist that ``scan_shift_sim.sh`` writes, and the flow's chain list
     - every shifted bit and every frame correct, at least 5 frames a stream before and after the change
     - a bench check fails, too few frames or no scan bit is checked, or the run times out
   * - ``tests/handoff_sdc/run.sh``
     - the views' netlist, SPEF and plain SDC of each mode and corner, and a sign-off report
     - every worst setup, hold, output setup and output hold slack within 1 ps of sign-off's
     - a figure differs by more than 1 ps, a figure is missing, or an SDC still calls the sign-off library
   * - ``tests/model_top/run.sh``
     - the views' netlist, SPEF, SDC and Liberty models of both modes at SS and FF
     - each port group's model slack between flat timing and 2 ps below it
     - a model slack is above flat or more than 2 ps below, a port is timed on one side only, or a view is
       missing

The OpenROAD scripts take their inputs from the environment, since ``openroad`` passes no arguments to a
script. Each is run as ``openroad -exit -no_init scripts/NAME.tcl`` with ``ODB`` naming the database.
Tables and lists are written under ``build/checks/`` unless ``OUT`` names another folder.

Utilization
-----------

Utilization is the area of the standard cells and the SRAMs over the core area less the keep-out. Taps,
fill and decap cells are left out of the cells. The keep-out is measured in the database as the part of the
core under hard placement blockages. On the current floorplan that is 836 um2, since the core margin takes
the rest of the 30 x 30 um corner. A floorplan without the blockage fails.

``UTILIZATION_TARGET`` is the target in percent, and ``UTILIZATION_TOLERANCE`` the band in points
(default 1). At the floorplan the cells are those of the synthesized netlist after the scan flops are
swapped in. At later stages the tree, repair and hold buffers add area, so those stages are run with
``UTILIZATION_TARGET=report``, which prints the figure and never fails on it.

::

  ODB=build/flow/results/asap7/ondangwa_wis/base/2_floorplan.odb UTILIZATION_TARGET=53 \
    openroad -exit -no_init scripts/check_utilization.tcl

Threshold voltage share
-----------------------

Cells are counted by the suffix of their master (``_L``, ``_R``, ``_SL``) among all standard cells except
taps, fill and decap, which is the count that the specification calls placed cells. The SLVT share must be
at most 25%. The script also prints how many of the counted cells are not placed, so a database from
before placement is easy to spot.

Hold buffers
------------

``repair_timing -hold`` names each buffer that it inserts ``hold`` and a number, inside the module of the
pin that it repairs. The tree stage names its delay chains in front of the XSBI capture flops
``xsbi_hold_`` and a number, and a buffer ECO names its chains ``eco_hold_`` and a number (the hold ECO
now swaps threshold flavours and adds no buffer). A cell is a
hold buffer when its leaf name has one of these forms and its master is a buffer.
Each buffer is traced forward through any further buffers and inverters to the pins that it protects,
forward through its fan-out cone to the registers and SRAM inputs that capture the path, and back through
its fan-in cone to the registers, SRAM outputs and ports that launch it. Each cone is followed for at most
4,000 nets. The domain of a register is the clock mux that its clock pin traces back to, so crossings
between trees count in shift mode as well. A buffer is given the first cause that applies.

#. Scan stitch: a protected pin is the SI pin of a scan flop.
#. Macro pin: a protected pin is an SRAM input.
#. Domain crossing: the path starts at one of the four asynchronous reset ports, or the launching and
   capturing registers do not lie in the same set of domains.
#. Macro pin: the fan-out cone reaches SRAM inputs and no register.
#. XSBI input port: the path is launched from ports only, all of them XSBI receive data.
#. Other input port: the path is launched from ports only, some of them not XSBI.
#. B2 parity ring: every protected pin lies in a B2 ring (wis_rx_b2_check or wis_tx_b2_ring), whose
   stages feed each other flop to flop on one clock.
#. Other: everything else, paths within one domain.

The check is seen to fail over its limit: ``tests/hold_buffers/run.sh`` writes a copy of a database with a
buffer named as a hold buffer in front of most register D pins (and every eighth named as a repair
buffer, which must not count), and expects exit 1 with the FAIL line and the exact count. On the routed
database of a93fc08 the copy read 13.14% and failed, and the database itself passed at 3.87%.

The script writes ``hold_buffers.csv`` and ``hold_buffers.rst`` (area by cause, with the share of
standard-cell area) and ``hold_buffers_list.csv`` (every buffer with its master, area and cause). The rst
table is the hand-off table of hold-buffer area by cause when it is run on the final database.

SRAM clock gates
----------------

Each SRAM clock pin (wclk, rclk) must be driven by the GCLK of an ICG that drives nothing else, and no
gate may serve two pins. The gate's ENA and the macro's own enable (wen_in for wclk, ren_in for rclk) are
each traced back through buffers to their first cell that is not a buffer. They must reach the same pin,
or two cells of one function whose inputs have the same sources, since repair may clone a driver. The
gate's SE must trace back to the scan_en port, and its CLK must have a driver. The script prints each pin
with its gate and enable source, and lists every fault.

``tests/sram_gates/run.sh`` (``make sram-gates-test``) runs the check on a database and on two broken copies
of it, which must fail: one macro pin moved from its gate's output to the gate's clock input, and two read
gates with their enables swapped. On the placed database of 95feec7, and again on the final database of
the release 1.2 trial, the database passed, the bypassed copy failed with one fault and the swapped copy
with two.

Clock trees
-----------

One session measures one corner and one mode, because with several corners loaded OpenSTA mixes their
latencies. ``CORNER`` is ``slow``, ``fast`` or ``typical`` and selects the SS, FF or TT Liberty of all three
threshold flavours (the SRAM has a typical view only). ``MODE`` is ``func`` or ``shift`` and selects
the mode's SDC in ``constraints/``, read with ``clock_tree_built`` set and every clock propagated.
Parasitics come from ``SPEF`` when it is given, else from extraction when the database is routed, else
from the placement estimate, and the report says which.

The tree is walked from the clock ports (scan_clk in shift) through the clock muxes, buffers, inverters
and clock gates to every register clock pin and SRAM clock pin. A sink belongs to the domain of the mux
that it is reached through. Times are late arrivals of the rising edge, with the SDC's derates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit (ps)
     - Judged at
   * - Port to the output of the domain's clock mux
     - 100
     - slow corner, both modes
   * - Mux output to the latest sink
     - 250
     - slow corner, both modes
   * - Port to the latest sink (insertion delay)
     - 350
     - slow corner, both modes
   * - Latest less earliest sink (skew), per domain
     - 80
     - every corner and mode
   * - Spread of the five scan_clk legs
     - 20
     - slow corner, shift mode
   * - Slew at every tree pin and clock pin
     - the SDC's ``set_max_transition`` for the clock path or design, if set
     - every corner and mode

In shift mode the case on scan_en is lifted for the measurement, because OpenSTA propagates no rising edge
through a clock gate whose SE is held at 1. scan_en sets no delay in the tree. A sink reached through an
odd number of inverters fails, since its rising-edge arrival would not be the active edge. The summary is
also written as ``build/checks/clock_tree/CORNER_MODE.csv``.

::

  for corner in slow fast typical; do for mode in func shift; do
    ODB=build/flow/results/asap7/ondangwa_wis/base/6_final.odb CORNER=$corner MODE=$mode \
      openroad -exit -no_init scripts/clock_tree_report.tcl || exit 1
  done; done

Scan shift simulation
---------------------

The netlist is written from the database with the physical-only cells removed, or taken from ``NETLIST``.
Cell models are built by Yosys from the typical Liberty of the three flavours. Yosys leaves out the
integrated clock gates, so each ICG master in the netlist gets a small latch model, and the SRAM uses its
model from ``rtl/``.

``tests/scan/scan_chains.py`` traces every chain from its scan_in port through SI pins, QN pins, buffers
and inverters to a scan_out port, and counts its flops and inversions (each SDFH stage inverts, since it
has QN only). It fails when a chain forks, loops or ends nowhere, when a scan flop is on no chain, and when
the chain list from the flow (``CHAIN_LIST``) disagrees in ports, length or order. The testbench
(``tests/scan/scan_shift_tb.sv``) holds test_mode and scan_en at 1, keeps the functional clocks running
so that a mux which fails to select scan_clk corrupts the shift, and shifts a separate pseudo-random
sequence into every chain for the longest chain plus 256 cycles of scan_clk at 100 MHz. Every bit that
reaches a scan_out is compared with the bit sent a chain length earlier, inverted for an odd number of
inversions. Verilator 5 (``--binary --timing``) runs it with random initial state.

::

  ODB=build/flow/results/asap7/ondangwa_wis/base/3_place.odb \
    CHAIN_LIST=build/flow/results/asap7/ondangwa_wis/base/scan_chains.txt scripts/scan_shift_sim.sh

Four-state simulation
---------------------

The simulation runs in Icarus Verilog with four-state values. The flow's synthesized netlist is given by
``NETLIST`` and simulated with the same Liberty cell models as the scan simulation. Without it, the RTL is
synthesized by Yosys to generic gates and its flops are reduced to plain D flops, so that no ``if`` on an
unknown reset or enable hides the unknown.

The testbench (``tests/four_state/four_state_tb.sv``) runs every clock at its own period from time zero,
holds each reset for the specification's minimum length in its own clock (8 cycles, and one hclk edge for
ahb_hresetn), and keeps the XSBI receive data toggling. From the moment every reset is released it samples
the control outputs at each falling edge of core_clk for 400 core cycles: map_rx0_valid, map_rx1_valid,
map_tx0_ready, map_tx1_ready, ahb_hreadyout, ahb_hresp, ahb_irq, xsbi_tx0_data and xsbi_tx1_data. One
unknown bit in any sample fails the check.

::

  NETLIST=build/flow/results/asap7/ondangwa_wis/base/1_2_yosys.v scripts/four_state_sim.sh

Mode change simulation
----------------------

The final netlist goes from func to shift and back while carrying traffic. The netlist is the one that
the scan run writes (``NETLIST``, by default ``build/checks/final/scan/netlist.v``). It is simulated with
the cell models and the chain table of the scan shift simulation. The testbench
(``tests/mode_change/mode_change_tb.sv``) reuses the line sources, far ends, mapper agents, AHB master and
frame checkers of the top-level testbench, which it includes from ``tb/`` unchanged. Before the run it
compares the bench's scramblers with the reference model's vectors in ``tests/cases``.

The run has these steps:

1. All resets are released after 20 cycles, and both ports carry frames in both directions until every
   stream has delivered 5 whole frames. In a window of 6,400 core cycles every stream must then move
   exactly 1,000 blocks. New frames are stopped, and after 13 us every frame sent must have arrived whole
   and in order. ID must read its value, and ALARM and the error counters of both ports must read 0.
2. The functional clocks are stopped low. With every clock pin low, test_mode rises and scan_en rises
   20 ns later.
3. A separate pseudo-random sequence is shifted into every chain for the longest chain plus 256 cycles of
   scan_clk at 100 MHz. Every bit at a scan_out is checked as in the scan shift simulation.
4. scan_clk stops low. scan_en falls, test_mode falls 20 ns later, and the functional clocks start again.
5. The five resets are asserted at once (ahb_hresetn just after the next hclk edge), each for its
   minimum length: 8 cycles of its clock for core_rst_n, rx_rst0_n, rx_rst1_n and tx_rst_n, and one
   rising hclk edge for ahb_hresetn.
6. The sources send idles until idles reach every checker again, which needs receive framing, pointer
   and block lock, and far-end framing and block lock. Frames then start again, and the checks of step 1
   are repeated on the frames sent after the change.

Each frame is compared byte for byte with the frame that the checker rebuilds from its header. The far ends
also check framing, pointer, every overhead byte and B1, B2 and B3 of each transmitted frame.

The steps follow the change of mode that the specification sets (section Clocks and modes). The clock
muxes have no glitch protection, so test_mode and scan_en change only while every clock is stopped low,
test_mode first on the way into shift and scan_en first on the way out, and every reset is applied after
shift.

The check fails on any bench failure, on fewer than 5 whole frames in any stream before or after the
change, and when no scan bit was compared. A failure ends the run within 10 us of simulated time. The
check also fails when the bench reaches 2.5 ms of simulated time or the run exceeds ``TIME_LIMIT``
(1,800 s by default). Verilator 5 runs it with random initial state.

.. list-table:: Mode change simulation of the release 1.0 final netlist
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Checked
     - map_rx0
     - map_rx1
     - xsbi_tx0
     - xsbi_tx1
   * - Whole frames before the change
     - 36
     - 17
     - 603
     - 583
   * - Whole frames after the change
     - 18
     - 16
     - 16
     - 13
   * - Blocks in each 6,400-cycle window
     - 1,000
     - 1,000
     - 1,000
     - 1,000

The figures come from a standalone run of ``scripts/own_checks.sh`` on the release 1.0 database
(``eco/6_final.odb`` with ``scan_chains_cts.txt``), in which every own check passed in 28 min 51 s. The
shift ran 837 cycles and compared 10,797 bits at the scan outputs with 0 wrong. Idles reached every
checker again 478 us after the resets, and the run ended in PASS with no bench failure after 972 us of
simulated time. The Verilator build took 9 min 5 s and the simulation 13 min 52 s on a shared machine.

The check was also run on two damaged copies of the same netlist, and failed on both:

- With the SE pin of one scan flop (``u_clock_monitor_rx0/clock_lost``) tied to 0, chain 12 showed 127
  wrong bits at its scan_out.
- With the output buffer of xsbi_tx0_data[3] replaced by an inverter, the far end of port 0 found no frame
  within 700 us of traffic before the change.

::

  NETLIST=build/checks/final/scan/netlist.v \
    CHAIN_LIST=build/flow/results/asap7/ondangwa_wis/eco/scan_chains_cts.txt scripts/mode_change_sim.sh

Hand-off SDC and timing models
------------------------------

Both run on the hand-off views after the sign-off run, one mode and one corner per session. The
hand-off SDC check times the views' netlist and SPEF with the plain SDC of that mode and corner in OpenSTA,
without the sign-off command's SDC library, and compares the worst slacks with the sign-off report. The
model check reads each timing model under a test top and the final netlist flat, with the same SDC read
without its reference pins, so that every budget counts from the clock at the block's pin in both, and
compares every clocked port (integration notes, sections Port budgets and Derates in the timing models).

Each was seen to fail once on a bad input. The hand-off SDC check failed with a reference pin of the FF
shift SDC replaced by the SS register (setup 5.31 ps off). The model check failed on a copy of the models
with one hold arc of map_rx0_ready lowered by 3 ps, and on the release 1.0 models written without the
derates (14 of 18 port groups).

SRAM clock gate proof
---------------------

Each clock pin of the SRAM macro in ``wis_sram_2clk`` is gated by a ``wis_clock_gate`` on the enable that
the macro samples at that pin (write_enable on wclk, read_enable on rclk). An edge that the gate removes
finds the macro's own enable low and would change nothing, so a gate latch stuck at 1 costs power but
changes no output. The mutants check drew one such mutant (``enable_latch`` of
``u_rx_fifo0.gen_bank[0].u_sram.u_read_gate`` stuck at 1), and every test passes with it.

``tests/proofs/gate_latch.sh`` proves this with sby for each gate. A run-time copy of ``wis_sram_2clk`` has
the output of one gate latch replaced by 1, and the copy and the RTL are driven by the same free inputs.
write_clk and read_clk are free inputs that change on any step independently of each other (multiclock),
and the latches are kept as latches. Both copies start from the same macro words, rdata_out, read_pending
and read_data, while the gate latches start free. The proof asserts that read_data is equal in every step.
Read data alone is not inductive, so the rest of that state is asserted equal as well, and k-induction on
smtbmc with z3 then closes after one step. The wrapper has no parameters, so the proof holds for all 16
SRAMs. It uses the behavioural macro model from ``rtl/``.

The broken variant has the read gate latch stuck at 0 instead, and must fail on the read data assertion.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Copy
     - Result
     - Time (s)
   * - Read gate latch stuck at 1
     - PASS, k-induction
     - 10
   * - Write gate latch stuck at 1
     - PASS, k-induction
     - 9
   * - Read gate latch stuck at 0
     - FAIL, state differs at step 1 and read_data at step 3
     - 4

sby can print its result and then hang after its own timeout of 90 s, so the script runs it under a limit
of 120 s. A timeout, an error or an undecided run fails the script. ``make test`` runs both modes after
the clear order proof.

::

  sh tests/proofs/gate_latch.sh
  sh tests/proofs/gate_latch.sh broken
