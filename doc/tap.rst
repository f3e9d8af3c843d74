Test access port and memory BIST
================================

The slice is tested through an IEEE 1149.1 test access port (TAP) on ``tck``. The TAP starts the memory built-in self-test (BIST) and reads its result. The BIST controller runs in the ``clk`` domain and drives all 24 memory wrappers at once. Each wrapper checks its own read data and keeps a sticky fail bit and the first failing row.

Instructions
------------

The instruction register is 4 bits long and captures 4'b0001 in Capture-IR. IDCODE is selected in Test-Logic-Reset. ``tdo`` changes on the falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR. All data registers are shifted least significant bit first. Update-IR and Update-DR take effect at the rising edge of ``tck`` that leaves the update state, half a cycle after the falling edge that the standard names.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Length
     - Capture-DR
     - Update-DR
   * - 4'b0001
     - IDCODE
     - 32
     - 32'h1001_0001 (1.35 GHz grade of release 1.1), 32'h2001_0001 (1.50 GHz grade) or 32'h3001_0001 (low-power revision 1.3)
     - none
   * - 4'b1000
     - BIST_CTRL
     - 1
     - the current run bit
     - loads the run bit
   * - 4'b1001
     - BIST_STATUS
     - 218
     - the BIST result
     - none
   * - 4'b1111
     - BYPASS
     - 1
     - 0
     - none
   * - any other
     - BYPASS
     - 1
     - 0
     - none

The IDCODE value decodes as follows. Set the manufacturer field at chip integration through the ``IDCODE_VALUE`` parameter of ``qlb_tap``, which ``qlb_slice`` sets to 32'h1001_0001 in the 1.35 GHz grade of release 1.1, to 32'h2001_0001 in the 1.50 GHz grade and to 32'h3001_0001 in the low-power revision 1.3. The parameter's default is still the revision 1.0 value, 32'h0001_0001, which the unit testbench of the TAP reads.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 4'h3 in the low-power revision, 4'h2 in the 1.50 GHz grade, 4'h1 in the 1.35 GHz grade of release 1.1 (revision 1.0: 4'h0)
   * - 27:12
     - part number
     - 16'h0010
   * - 11:1
     - manufacturer
     - 11'h000
   * - 0
     - fixed
     - 1

Revision 1.0 reads 32'h0001_0001. The scan chains of revision 1.1 differ from those of 1.0, and those of the 1.50 GHz grade and of the low-power revision differ from both and from each other, so a tester must pick the chain definition by the IDCODE that it reads.

BIST status register
--------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done
   * - 1
     - any fail, the OR of bits 25:2
   * - 25:2
     - fail bit of memory *i* in bit 2 + *i*
   * - 217:26
     - first failing row of memory *i* in bits 26 + 8\ *i* + 7 to 26 + 8\ *i*

While the synchronized done is 0, the whole register captures as 0 (section Clock crossings). The memory numbering is given in the Fjordic-QLB slice interface, section Memory BIST. A fail bit is set by the first read in its memory that returns a word other than the one written, and the row of that read is kept until the next run is requested or ``rst_n`` is asserted. Configuration operations keep it.

Running the BIST
----------------

To run the BIST:

#. Load BIST_CTRL and shift in 1. The run starts on the 0 to 1 change of the run bit at Update-DR.
#. Load BIST_STATUS and capture it repeatedly until bit 0 (done) is 1. You can leave Shift-DR after the first two bits while you poll.
#. Capture BIST_STATUS once more and shift out all 218 bits.
#. Before the next run, load BIST_CTRL with 0. Writing 1 while the run bit is already 1 starts nothing.

When the request reaches ``clk``, done falls, in every state of the controller, and both readies fall and the slice drains. A request that meets a configuration's sweep starts the run when the sweep ends. Transfers can still take place up to the fourth rising edge of ``clk`` after the Update-DR edge, and the readies are low from the fifth. The slice waits until every accepted lookup has decided and every accepted migration and configuration has completed. The controller then runs March C- with four data backgrounds, sweeps every row of all 24 memories to zero, sets done and raises the readies. Both tables are empty afterwards, so you must write the server tables again before lookups can hit.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

Data 0 is the background and data 1 its complement. The backgrounds are 64'h0, 64'h5555_5555_5555_5555, 64'h3333_3333_3333_3333 and 64'h0F0F_0F0F_0F0F_0F0F. One operation is issued per cycle, so the march takes 4 x 10 x 256 = 10,240 cycles and the sweep 256 more. On an idle slice the unit testbench measured 10,502 cycles of ``clk`` from the rise of the controller's ``hold`` output to done. ``hold`` fell 10,505 cycles after the Update-DR edge, so the ready pin registers rise one cycle later, at 10,506. The limit is 50,000.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - TAP
     - BIST
   * - ``rst_n`` alone
     - unchanged, including the run bit and the instruction
     - a run in progress is aborted, done and the status are cleared, and no run starts even if the run bit is still 1
   * - ``trst_n`` alone
     - Test-Logic-Reset at once, IDCODE selected, run bit cleared
     - a run in progress goes on to its end, done and the status are kept
   * - Test-Logic-Reset through ``tms``
     - IDCODE selected, run bit cleared at the first rising edge of ``tck`` in the state
     - a run in progress goes on to its end, done and the status are kept

After ``rst_n`` rises, the slice sweeps every row of all 24 memories before the readies rise. The unit testbench measured ``hold`` falling 261 cycles after ``rst_n`` rose, so the ready pin registers rise at 262.

Clock crossings
---------------

The run bit crosses into ``clk`` through a two-flop synchronizer whose flops reset to 1, followed by an edge register that also resets to 1. A run is requested only when the synchronized bit rises while the edge register holds 0. A run bit held at 1 across ``rst_n`` therefore never looks like a new request, and ``trst_n`` only makes the bit fall.

Done crosses into ``tck`` through a two-flop synchronizer without a reset, so the synchronized done follows done up to three ``tck`` edges late, after a reset of either domain too. The fail bits and rows cross into a ``tck`` copy, loaded at every rising edge of ``tck`` while the synchronized done is 0 and held while it is 1. The words stop changing at least 256 cycles of ``clk`` before done rises, so the copy's last load takes settled words. ``rst_n`` and a run request clear the words within the synchronizer's lag, but the copy keeps the last result whole until the synchronized done falls. BIST_STATUS captures the copy while the synchronized done is 1, and zeros while it is 0, so a capture never samples a word that ``clk`` is changing.

The TAP controller state, the instruction, the run bit and ``tdo`` are reset asynchronously by ``trst_n``, and Test-Logic-Reset clears the run bit too, because only its rise starts a run and a power-up through ``tms`` would otherwise leave the flop's power-up value. The copy of the status words has no reset. They use the kit's set-reset flip-flop through ``qlb_async_reset_flop``, because synthesis keeps that cell out of inferred logic. None of the ``tck`` flip-flops are on a scan chain.

Memory wrappers
---------------

Each memory sits in ``qlb_sram_256x64``. The functional port reads in cycle *c* and presents the word on ``rdata`` in cycle *c* + 2. ``rdata`` is loaded only in the cycle after a read and holds otherwise.

The BIST inputs, including the select, are registered in the wrapper before they reach the memory. The wrapper forms the write data and the expected data itself from the background and the inversion bit, and compares its ``rdata`` against the expected word two cycles after its own read. Functional inputs are ignored while the registered select is high.

The same path runs the zero sweep after a core reset, after every BIST run, and for AFFINITY_CLEAR, where only the 16 affinity memories are selected. The controller's ``hold`` output rises at the edge that samples ``clear_affinity`` and falls at the edge after the one that writes the last row, 258 cycles later.

Simulating the memories
-----------------------

Benches use ``sim/fakeram_256x64.sv`` in place of the kit's model, which ORs a write into the old word. In this model a write replaces the word, a read loads ``rd_out`` at the clock edge, and ``rd_out`` holds its value through writes and idle cycles, where the kit's model drives X.

The model can hold one stuck-at fault, set by plusargs:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+sram_fault=TEXT``
     - arms the fault in every instance whose hierarchical name contains TEXT, such as ``g_sram[13].``
   * - ``+sram_fault_addr=N``
     - row, 0 to 255
   * - ``+sram_fault_bit=N``
     - bit, 0 to 63
   * - ``+sram_fault_value=V``
     - the value that the bit reads, 0 or 1

Each armed instance prints one line that starts with ``fakeram_256x64: fault armed in``. Check that your bench sees exactly one, since a selector that matches nothing leaves the memories fault-free.
