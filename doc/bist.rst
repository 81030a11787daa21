Memory BIST
===========

Lahtiro-NHR tests its 13 SRAM macros with one March C- sequencer that drives all of them at once at the core clock. Each macro has its own comparator and result register, which hold a fail flag and the first failing row. A run is started and read either through the IEEE 1149.1 TAP or over AXI4-Lite. The run overwrites every table, so software must load the tables again before the tracker is enabled.

Macros
------

.. list-table::
   :header-rows: 1

   * - k
     - macro
     - rows
     - bits
   * - 0 to 3
     - object banks 0 to 3 (``fakeram_256x128``)
     - 256
     - 128
   * - 4, 5
     - route banks 0 and 1 (``fakeram_256x128``)
     - 256
     - 128
   * - 6
     - trie level 0 (``fakeram7_256x32``)
     - 256
     - 32
   * - 7 to 12
     - trie levels 1 to 6 (``fakeram7_64x256``)
     - 64
     - 256

Conditions
----------

``clk`` and ``aclk`` run at their functional frequencies, and ``scan_mode`` and ``scan_en`` are low. ``rst_n`` and, for a run from the TAP, ``trst_n`` have been released. The TAP is clocked by ``tck`` at up to 25 MHz and needs no other clock to shift. The tracker need not be idle or disabled, because a run waits for it.

Running from the TAP
--------------------

The TAP has a 4-bit instruction register. Its data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x1D4E5001, selected in Test-Logic-Reset
   * - ``BIST_CTRL``
     - 0010
     - 2 bits: bit 0 starts a run, bit 1 aborts it, on Update-DR
   * - ``BIST_STATUS``
     - 0011
     - 120 bits, loaded in Capture-DR
   * - ``BYPASS``
     - 1111
     - 1 bit, also selected by every other code

A run is started and read in four steps:

1. Shift instruction ``BIST_CTRL`` into the instruction register and pass through Update-IR.
2. Shift 01 (bit 0 set) into the data register and pass through Update-DR. The request reaches the core three to four ``clk`` cycles after the rising edge of ``tck`` that leaves Update-DR.
3. Shift instruction ``BIST_STATUS``, then capture and shift its data register until bit 1 (``done``) reads 1.
4. Read the results from the same 120 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - running
   * - 1
     - done
   * - 2
     - all macros pass
   * - 3 + 9k
     - macro k failed
   * - 11 + 9k to 4 + 9k
     - first failing row of macro k

``running`` reaches the TAP through a two-stage synchronizer on ``tck``, so it lags the core by up to three ``tck`` periods. ``done``, ``pass``, the 13 fail flags and the first failing rows reach the TAP together as one report word. Two ``clk`` cycles after each change of ``done`` the core writes the word and flips a report toggle. The TAP loads the word into its copy once the toggle has passed its own two-stage synchronizer, and returns the toggle to the core through another. The core writes the next word only after the returned toggle has reached it, so a word never changes while the TAP loads it, however slow or stopped ``tck`` is. A capture shows the copy, so one that shows ``done`` shows the pass flag and results of one completed run, and one with ``done`` clear reads zero in those bits. The copy follows a change within four ``tck`` periods and two ``clk`` cycles. A change made while the word before it is still on its way waits for that word, so the copy can take up to eight ``tck`` periods and five ``clk`` cycles. This is the case when a run starts and ends while ``tck`` is stopped: once ``tck`` runs again, captures may show the earlier run for up to four periods and ``done`` clear for up to four more, and then show the new run. A core reset, and a TAP reset, make the core send its word again, so the copy shows ``done`` clear after a core reset and is loaded again after a TAP reset. A macro that passed reads fail 0 and row 0. A failed macro gives the first row at which any of its reads mismatched.

Running over AXI4-Lite
----------------------

Write 1 to ``BIST_CTRL`` (0x040). Poll ``BIST_STATUS`` (0x044) until bit 1 (``done``) is set, then read ``BIST_RESULT``\ k at 0x080 + 4k, which holds the fail flag in bit 0 and the first failing row in bits 15:8. ``BIST_STATUS`` also holds ``running`` in bit 0, ``pass`` in bit 2 and the count of completed runs in bits 15:8, and ``STATUS`` bit 2 follows the run. While a run is in progress, ``WIN_CMD`` writes return SLVERR and reach no table.

Length
------

Every March operation takes one ``clk`` cycle, which gives 10 cycles a row over 256 rows, 2,560 cycles for one background and 5,120 for both. Taking the start, selecting the macros and emptying the compare pipeline add six, so with the tracker idle a run takes 5,126 cycles from the start in the core to ``done``. A tracker that is busy adds the time that it needs to finish its walks.

The bench measured the run on an idle tracker, on the RTL and on the final netlist, in run ``2026-12-25-whole-signoff``:

.. list-table::
   :header-rows: 1

   * - start
     - measured from
     - ``clk`` cycles
   * - TAP
     - Update-DR of ``BIST_CTRL`` to ``done`` read over AXI4-Lite
     - 5,152
   * - AXI4-Lite, with a fault injected
     - the ``BIST_CTRL`` write to ``done`` read over AXI4-Lite
     - 5,134

Both include the polling reads. At 850 MHz a run takes about 6.1 us, or about 152 periods of a 25 MHz ``tck``. The limit is 12,000 cycles.

Abort and reset
---------------

.. list-table::
   :header-rows: 1

   * - event
     - effect on a run
     - the run ends at ``clk`` edge
   * - ``BIST_CTRL`` bit 1 over AXI4-Lite
     - ends any run
     - 4, counting the rising ``aclk`` edge that completes the write's handshake as edge 0
   * - Update-DR of ``BIST_CTRL`` with bit 1 set
     - ends any run
     - 4 or 5 after the rising edge of ``tck`` that leaves Update-DR
   * - ``aresetn``
     - ends a run started over AXI4-Lite
     - 6 to 9 after ``aresetn`` falls at its pin
   * - ``trst_n``
     - ends a run started from the TAP
     - 3 or 4 after ``trst_n`` falls at its pin
   * - ``rst_n``
     - ends any run and clears ``done``, the results and the run count
     - 4 or 5 after ``rst_n`` falls at its pin

At that edge ``running`` clears and the macros return to the core. The tracker is disabled on the next edge, or on the same edge for ``rst_n``, and ``done`` stays clear. The ranges allow for a first synchronizer stage that takes the change one edge late, and for ``aresetn`` also for the phase of ``aclk``. The results registered so far are left in place but are not valid. A start and an abort in the same cycle are taken as an abort, and a start while a run is in progress is ignored. A TAP request is one toggle, which reaches the core through a synchronizer and an edge detector, and the start and abort bits of its Update-DR are held beside it until the next Update-DR of ``BIST_CTRL``. The core reads both bits in the cycle in which it sees the toggle change, so an Update-DR with both bits set is taken as an abort however the wires are skewed. ``trst_n`` clears the toggle but not the bits, which have no reset and change only at an Update-DR of ``BIST_CTRL``. Requests are ignored while ``trst_n`` is asserted, because the core takes a toggle change only while its synchronized copy of ``trst_n`` is high. A request that is on its way into the core when ``trst_n`` falls is either ignored or taken and then ended by ``trst_n``, and every register of the run control takes the same of the two outcomes, since the bits that it reads are settled in the cycle in which it reads them. A core reset clears the synchronizer, so a request is lost if the rising edge of ``tck`` that leaves Update-DR comes before the core leaves reset, at the fourth or fifth ``clk`` edge after ``rst_n`` rises at its pin. A request whose edge comes after the fifth is taken.

After a run
-----------

At the end the tracker is disabled, ``done`` is set, ``pass`` is set when no macro failed and the run count goes up by one. ``done`` and the results stay until the next start or a core reset.

The tables hold the last pattern of the run, so every table is stale. Software writes the object, route and trie tables through the window, writes ``UNRES_LIST``, and then sets ``CTRL.enable``, normally with ``CTRL.resync``.

Algorithm
---------

A start holds the tracker and waits until it is idle. The sequencer then selects the BIST inputs of every macro wrapper and runs March C- twice, first with solid data and then with a checkerboard in which neighbouring bits and neighbouring rows alternate. The elements are:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - 1
     - either
     - w0
   * - 2
     - ascending
     - r0, w1
   * - 3
     - ascending
     - r1, w0
   * - 4
     - descending
     - r0, w1
   * - 5
     - descending
     - r1, w0
   * - 6
     - either
     - r0

Addresses run over 256 rows. The 64-row macros are enabled only for rows below 64, so they see the same elements in the same order over their own rows.

A read is compared two cycles after it is issued. In the cycle that the macro drives its output, the data is compared with the expected pattern and folded into groups of 16 bits, which are registered in the macro's channel. Within a group the expected bit only selects whether the even or the odd bits must be all ones or all zeros, so the pattern reaches one gate per group rather than every data bit. In the next cycle the groups are combined and the macro's result register is updated. The first mismatch sets the fail flag and stores the row. Later mismatches leave the row as it is. The group registers load only while a read is being compared, so they hold still outside a run. ``running`` is driven by a register of its own, so the input of the TAP's status synchronizer comes from one flip-flop.

Checking the result path
------------------------

A healthy macro never fails, so the comparators and result registers are checked with ``BIST_CTRL`` inject over AXI4-Lite. Write bit 2 with the macro number in bits 7:4 and a row in bits 15:8, with bit 0 set to start the run in the same write or a later one. Every read of that row of that macro then counts as a mismatch, so a run on good macros ends with that macro failed at that row, every other macro passed and ``pass`` clear. The fields read back and stay set until they are written again or the core is reset. Clear bit 2 for a production run.
