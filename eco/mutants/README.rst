Mutants of the AHB ERROR response
=================================

The ECO adds the address decode, the two response flops and the new ID to ``wis_regs``. Each mutant in
``mutants.toml`` changes one of those lines of the patched ``wis_regs.sv``: an operator, a condition, a
constant bit, a register held or stuck, or a lost reset. Two more change unchanged lines that the ERROR
response now relies on, the ahb_hready term of a transfer and of a counter's read clear.

``run.py`` copies the patched sources from ``build/eco/src``, so ``scripts/eco_sources.sh`` must run first.
It builds the ECO bench without a mutant and requires every run of ``eco/design.json`` to pass. Then, for
each mutant, it edits a copy of the RTL, builds the bench again and tries the runs from the shortest up. A
mutant is caught by the first run that fails or outlives the run limit, and it survives if every run
passes. The script fails on any survivor.

.. code-block:: sh

   sh scripts/eco_sources.sh
   python3 eco/mutants/run.py                       # every mutant, about 2 minutes each
   python3 eco/mutants/run.py --only id_bit0        # some of them

``unseen.toml`` holds a mutant that no output can show: ahb_hreadyout is 0 only in the first ERROR cycle,
where ahb_hresp is always 1, so the second-cycle term gives the same value without ahb_hresp. The script
reports it as survived and fails, which shows that a survivor is not passed over.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``run.py`` on ``mutants.toml``
     - 49 of 49 caught, each by the first run that failed in the order tried: 32 by registers, 15 by
       rx_clock_loss, 1 by workload (ERROR start without ahb_hready, seen in ERROR after ERROR) and 1 by
       rx_alarms (counter cleared in a wait cycle)
   * - ``run.py`` on ``unseen.toml``
     - survived, the script fails
