Fjordic-QLB slice interface
===========================

The slice takes one parsed packet header at a time from the parser and returns one routing decision for it to the packet buffer. A lookup decrypts the packet's QUIC connection ID (CID) with the AES-128 key of one of two configuration slots, checks the recovered server ID against that slot's server table, and falls back to a 4-way affinity cache indexed by a Toeplitz hash of the IPv6 4-tuple. A miss in both goes to the host. The host rewrites affinity entries over the migration port. Configuration descriptors, sent on the same bus as lookups, load keys, write the server table, set the Toeplitz key and clear the affinity cache. Production test reaches the slice through scan ports and an IEEE 1149.1 TAP that runs the memory BIST.

This document specifies everything that you can see at the ports and registers of `qlb_slice`. It is written so that a testbench can be built from it alone. The internal pipeline is described in the design plan.

This is revision 1.4. The slice comes in two speed grades with the same ports and the same budgets in picoseconds: the 1.35 GHz grade, a low-power implementation that gates the clock of each memory, and the 1.50 GHz grade. Both have the function of revision 1.1 cycle for cycle, except where revision 1.4 corrects the memory BIST's status, done flag and run bit, and they differ only in the clock period and in the IDCODE version field, which is 4 at 1.35 GHz and 5 at 1.50 GHz. Section Revisions lists each change with the behaviour before it, and the IDCODE of every earlier slice, so that you can tell a slice of an earlier revision by its IDCODE.

Ports
-----

All signals except the TAP's are synchronous to the rising edge of ``clk``. Active-low signals end in ``_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Slice clock, 740.7 ps (1.35 GHz grade) or 666.6 ps (1.50 GHz grade); 10 ns during scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset of the ``clk`` domain, asynchronous, active low
   * - ``desc_valid``
     - in
     - 1
     - Descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - Descriptor ready
   * - ``desc_data``
     - in
     - 448
     - Descriptor (lookup or configuration)
   * - ``dec_valid``
     - out
     - 1
     - Decision valid
   * - ``dec_ready``
     - in
     - 1
     - Decision ready
   * - ``dec_data``
     - out
     - 40
     - Decision
   * - ``mig_valid``
     - in
     - 1
     - Migration valid
   * - ``mig_ready``
     - out
     - 1
     - Migration ready
   * - ``mig_data``
     - in
     - 320
     - Migration word
   * - ``tck``
     - in
     - 1
     - TAP clock, 50 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - TAP reset, asynchronous, active low
   * - ``tms``
     - in
     - 1
     - TAP mode select
   * - ``tdi``
     - in
     - 1
     - TAP data in
   * - ``tdo``
     - out
     - 1
     - TAP data out
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Scan test mode (reset synchronizer bypassed)
   * - ``scan_in``
     - in
     - 24
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - Scan chain outputs

The parameter ``ENGINES`` (3 to 7, default 6) sets the number of decryption engines. It changes the sustained lookup rate and nothing else that is visible at the ports.

In functional use, hold ``scan_en`` and ``test_mode`` at 0.

Transfers
---------

A transfer takes place at a rising edge of ``clk`` at which both valid and ready of a port are high. The three ports follow the same rules:

* ``desc_ready``, ``mig_ready``, ``dec_valid`` and ``dec_data`` come straight from registers.
* A valid may rise without waiting for ready, and once high, it must stay high with its data unchanged until the transfer takes place. The slice keeps ``dec_valid`` and ``dec_data`` stable in the same way.
* A ready may be high while valid is low. It carries no promise beyond the current edge.

Descriptor format
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - 447:440
     - kind
     - 8'h00 is a lookup, other codes are configuration operations
   * - 439:424
     - tag
     - Returned in the decision
   * - 423:296
     - source address
     - IPv6
   * - 295:168
     - destination address
     - IPv6
   * - 167:152
     - source port
     -
   * - 151:136
     - destination port
     -
   * - 135:128
     - CID first octet
     - Bits 135:133 are the configuration-rotation code
   * - 127:0
     - CID block
     - One AES block, byte 0 in bits 127:120

The 4-tuple is bits 423:136, 288 bits with the source address first. The Toeplitz hash reads it most significant bit first.

Configuration operations
~~~~~~~~~~~~~~~~~~~~~~~~

A configuration descriptor carries its operation in the kind field and its operands in bits 423:0. Bits that the table does not name are ignored.

.. list-table::
   :header-rows: 1

   * - Kind
     - Operation
     - Operands
     - Effect
   * - 8'h01
     - KEY_LOAD
     - slot = bit 416, key = bits 127:0 (byte 0 in 127:120)
     - Loads the AES-128 key of the slot
   * - 8'h02
     - SLOT_SET
     - slot = bit 416, live = bit 16, prefix = bits 14:8, configuration ID = bits 2:0
     - Sets the slot's live bit, 7-bit server-ID prefix and 3-bit configuration ID
   * - 8'h03
     - SERVER_WRITE
     - slot = bit 416, index = bits 73:64, entry = bits 63:0
     - Writes one entry of the slot's 1,024-entry server table
   * - 8'h04
     - HASH_KEY
     - key = bits 319:0 (key byte 0 in 319:312)
     - Loads the 320-bit Toeplitz key and invalidates all 4,096 affinity entries
   * - 8'h05
     - AFFINITY_CLEAR
     - none
     - Invalidates all 4,096 affinity entries
   * - other
     - (error)
     -
     - Changes nothing and returns CONFIG_ERROR

A server-table entry is 64 bits: valid in bit 63, backend in bits 62:47 and the 47-bit tag in bits 46:0.

Decision format
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:24
     - tag, copied from the descriptor
   * - 23:8
     - backend
   * - 7:0
     - path

.. list-table::
   :header-rows: 1

   * - Path
     - Name
     - Meaning
     - Backend
   * - 8'h01
     - SERVER
     - The server table decided
     - From the server-table entry
   * - 8'h02
     - AFFINITY
     - The affinity cache decided
     - From the affinity entry
   * - 8'h03
     - HOST
     - Neither decided, send to the host
     - Reason of the failed server-ID check in bits 1:0, bits 15:2 are 0 (see Decision). Revision 1.0 gives 0.
   * - 8'h10
     - CONFIG_DONE
     - A configuration descriptor was applied
     - 0
   * - 8'h11
     - CONFIG_ERROR
     - An unknown kind was ignored
     - 0

Every accepted descriptor gives exactly one decision, and decisions leave in the order in which their descriptors were accepted.

Lookups
-------

Slot selection
~~~~~~~~~~~~~~

The slice has two configuration slots, 0 and 1, each with a live bit, a 3-bit configuration ID, a 7-bit prefix, an AES-128 key and a server table. A lookup selects slot *s* when slot *s* is live and its configuration ID equals the configuration-rotation code (descriptor bits 135:133). The code 3'b111 never selects a slot. When both slots match, slot 0 is selected. A rotation loads the idle slot, sets it live with a new configuration ID, and later clears the old slot's live bit, so that CIDs of either generation keep routing.

Server-ID check
~~~~~~~~~~~~~~~

The CID block is decrypted with the selected slot's key (AES-128, FIPS 197). The server ID is the first 8 bytes of the plaintext, with byte 0 in bits 63:56. The check passes when all of these hold:

* a slot was selected,
* server-ID bits 63:57 equal the slot's prefix,
* the entry at index bits 9:0 of the slot's server table is valid,
* server-ID bits 56:10 equal the entry's tag.

The conditions are taken in the order of the list. The first one that fails is the reason that a HOST decision reports (see Decision).

The remaining 8 bytes of the plaintext are the nonce and are not used.

Affinity cache
~~~~~~~~~~~~~~

The Toeplitz hash *h* of the 4-tuple is the 32-bit RSS hash with the 320-bit key of the last HASH_KEY. For every input bit *i* that is set, counting *i* = 0 at the most significant bit of the 4-tuple, the 32 key bits starting at key bit *i* are XORed into *h*, where key bit 0 is the most significant bit of the key (descriptor bit 319 of HASH_KEY) and the first of the 32 bits becomes bit 31 of *h*. The set index is *h*\ [9:0] (1,024 sets) and the fingerprint is *h*\ [31:10] (22 bits).

Each set has four ways. An entry holds a valid bit, the fingerprint, a 16-bit backend and an 8-bit age stamp. A lookup hits when a valid way of its set holds its fingerprint. If two ways ever hold it, the lowest-numbered way decides. A hit rewrites that way's age stamp with the current epoch.

The epoch is an 8-bit count. It is 0 from reset and advances by one every 65,536 cycles of ``clk``, counted from the edge at which the logic leaves reset, about 260 cycles before the readies rise. A BIST run does not restart it. A lookup or migration takes the epoch of the cycle in which it reaches the cache, so one accepted within 16 cycles before the epoch advances may take either epoch. The age of an entry is (epoch minus stamp) modulo 256, so only entries idle for more than about 12 ms can be misjudged.

Decision
~~~~~~~~

If the server-ID check passes, the decision is SERVER with the entry's backend. Otherwise, if the affinity cache hits, it is AFFINITY with the entry's backend, whichever condition of the check failed. Otherwise it is HOST, and the backend field tells the host why the server-ID check failed. An affinity hit refreshes the age stamp even when the server table decides.

The backend of a HOST decision holds the reason in bits 1:0, and bits 15:2 are 0.

.. list-table::
   :header-rows: 1

   * - Backend
     - Reason
     - First condition of the server-ID check that fails
   * - 16'd0
     - no slot
     - The configuration-rotation code selected no live slot (see Slot selection)
   * - 16'd1
     - prefix
     - Server-ID bits 63:57 differ from the selected slot's prefix
   * - 16'd2
     - invalid entry
     - The prefix matches, and the entry at index bits 9:0 is not valid
   * - 16'd3
     - tag
     - The entry is valid, and server-ID bits 56:10 differ from its tag

In revision 1.0 the backend of every HOST decision is 0. The path code is unchanged, so a packet buffer that routes by the path code of revision 1.0 still sends every HOST decision to the host. A host that reads the reason must accept all four values.

Rate and latency
~~~~~~~~~~~~~~~~

With ``dec_ready`` high and no configuration or BIST pending, the slice accepts lookups at one every 24/``ENGINES`` cycles rounded up to whole cycles, on average, which is one every 4 cycles for 6 engines. It never accepts two descriptors at consecutive edges, so ``desc_ready`` is low in the cycle after every transfer.

Count the edge at which a descriptor is accepted as edge 0. Without back-pressure from ``dec_ready``, its decision is sampled on ``dec_data`` with ``dec_valid`` high at edge 32 at the latest. The latency is that edge's number. The output register is loaded at edge 30, so a lookup's decision is sampled at edge 31.

When ``dec_ready`` is low, decisions wait in a FIFO. The slice holds ``desc_ready`` low as needed so that at most 16 accepted descriptors are waiting for their decision to be transferred, and no decision is ever lost. While ``dec_ready`` stays low, the slice goes on accepting lookups, as the other rules allow, until exactly 16 are waiting.

Migrations
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - 319:312
     - operation
     - 8'h01 install or rewrite, 8'h02 remove, other codes change nothing
   * - 311:296
     - backend
     -
   * - 295:288
     - reserved
     - Ignored
   * - 287:0
     - 4-tuple
     - Same order as descriptor bits 423:136

A migration is hashed like a lookup's 4-tuple. An install writes the way of its set that holds its fingerprint, else the lowest-numbered invalid way, else the way with the greatest age, where ties go to the lowest-numbered way. The written entry is valid, with the migration's fingerprint and backend, and its stamp is the current epoch. A remove invalidates the way that holds the fingerprint, if any. A migration gives no decision.

Ordering
--------

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Lookup and migration to the same set or flow
     - Ordered by acceptance. A lookup sees every migration accepted at an earlier edge, and none accepted at a later edge. A lookup and a migration accepted at the same edge: the lookup goes first and does not see the migration.
   * - Two migrations
     - Applied in acceptance order.
   * - Configuration and lookups
     - A configuration is applied after every lookup accepted before it has decided, and before any descriptor accepted after it. Lookups accepted after a configuration's transfer see its effect.
   * - Configuration and migrations
     - ``mig_ready`` falls when a configuration is accepted. Every migration accepted before that edge, or at it, is applied before the configuration, and none is accepted until the configuration has completed. A migration never straddles a HASH_KEY or survives a HASH_KEY or AFFINITY_CLEAR that was accepted after it.
   * - BIST and traffic
     - A BIST run starts only after every accepted descriptor has decided and every accepted migration and configuration has completed. Both readies stay low during the run and the sweep that follows it. The run clears both tables (see Resets and BIST).
   * - Decisions
     - Leave in acceptance order of their descriptors, configurations included.

Flow control
~~~~~~~~~~~~

A configuration descriptor drains the slice. When it is accepted, both readies fall. It decides after every lookup accepted before it, and the operation is then applied with both readies low, whether or not ``dec_ready`` has taken its decision. HASH_KEY clears the cache because entries written under the old key would otherwise miss their own flows and match others. With ``dec_ready`` high, the readies return by edge 32 after acceptance for SLOT_SET, SERVER_WRITE and unknown kinds, by edge 56 for KEY_LOAD (the forward key expansion, two cycles a round) and by edge 292 for HASH_KEY and AFFINITY_CLEAR (a sweep of every affinity row).

``mig_ready`` is low while an accepted migration is still waiting to enter the affinity pipeline, and while lookups keep the pipeline's slots full. Migrations take the slots that lookups leave. Without lookups, migrations are accepted at one every 4 cycles on average. With lookups arriving evenly at the full rate (one every 4 cycles with 6 engines), the slice accepts one migration every 4 cycles. Lookups accepted two cycles apart, as after an idle period, hold migrations off while they last. Lookups offered in every cycle are accepted in bursts of ``ENGINES`` lookups two cycles apart, and migrations then get one slot every 6 cycles on average with 6 engines. In every other cycle ``mig_ready`` is high.

Both readies are low during reset, during the sweep that follows reset, while a configuration drains or is applied, and during BIST and its sweep.

Resets
------

``rst_n`` resets the ``clk`` domain alone, and ``trst_n`` resets the TAP alone.

``rst_n``
~~~~~~~~~

``rst_n`` is synchronized to ``clk`` on both edges. Call the first rising edge of ``clk`` at which ``rst_n`` is low edge *r*. The ready registers are cleared at edge *r* + 2, so no transfer takes place on ``desc`` or ``mig`` at edge *r* + 3 or later, and the logic behind them resets at edge *r* + 3. No transfer is therefore accepted by logic in reset. Transfers at edges up to *r* + 2 have been accepted, but everything in flight is discarded by the reset: lookups, configurations and migrations accepted before edge *r* + 3, and decisions not yet transferred, are lost without a decision. The ``dec_valid`` register is cleared at edge *r* + 3, so the last decision that can be transferred is at edge *r* + 3.

The reset clears the slots (not live, configuration ID 0, prefix 0, key 0), the Toeplitz key and the epoch. It does not change the TAP. It aborts a BIST run in progress and clears the BIST status (done 0, no fails) at edge *r* + 3, which BIST_STATUS shows as section Test access port states. A BIST run bit left at 1 in the TAP does not start a run after the reset.

When ``rst_n`` rises, the slice leaves reset within 3 edges and sweeps every row of all 24 memories, which invalidates both tables. The readies rise when the sweep ends. Counting the first rising edge of ``clk`` after ``rst_n`` rises as edge 1, the readies are first high at an edge from 257 to 271. A descriptor or migration presented from that point is accepted at the first edge at which its ready is high. Keys, slots and tables must be loaded again before lookups can hit.

``trst_n``
~~~~~~~~~~

``trst_n`` puts the TAP controller in Test-Logic-Reset at once, selects IDCODE and clears the BIST run bit. Test-Logic-Reset reached through ``tms`` also clears the run bit, at the first rising edge of ``tck`` in that state. Neither affects the ``clk`` domain: traffic goes on, and a BIST run in progress continues to its end, because only a rising run bit starts a run. The TAP accepts a command from the first rising edge of ``tck`` after ``trst_n`` rises.

Test access port
----------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. The instruction register captures 4'b0001 in Capture-IR. ``tdo`` changes on the falling edge of ``tck``. It is driven only in Shift-IR and Shift-DR and is 0 otherwise, because a slice port has no tri-state driver. Chip integration adds the boundary-scan instructions of the chip's TAP.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
   * - 4'b0001
     - IDCODE
     - Device identification, 32'h4001_0001 at 1.35 GHz and 32'h5001_0001 at 1.50 GHz (earlier revisions in section Revisions)
     - 32
   * - 4'b1000
     - BIST_CTRL
     - Bit 0 is the run bit
     - 1
   * - 4'b1001
     - BIST_STATUS
     - BIST result, read only
     - 218
   * - 4'b1111
     - BYPASS
     - Bypass, captures 0
     - 1
   * - other
     - BYPASS
     - Bypass, captures 0
     - 1

IDCODE is selected in Test-Logic-Reset. The IDCODE's version field (bits 31:28) is 4'h4 for the 1.35 GHz grade and 4'h5 for the 1.50 GHz grade. Earlier slices have 4'h0 to 4'h3 (section Revisions). Each version has its own scan chain definition, so a tester reads the version before it picks the definition. The manufacturer field (bits 11:1) is 0 and is set at chip integration.

BIST_CTRL captures the current run bit and loads it in Update-DR.

BIST_STATUS is captured in Capture-DR and shifted out least significant bit first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done
   * - 1
     - any fail (OR of the 24 fail bits)
   * - 25:2
     - fail bit of memory 0 to 23 (bit 2 + *i* for memory *i*)
   * - 217:26
     - first failing address of memory *i* in bits 26 + 8\ *i* + 7 to 26 + 8\ *i*

BIST_STATUS sees done through a two-flop synchronizer on ``tck``, and its other bits come from a copy of the result that holds while the synchronized done is 1. After done falls, a capture at one of the next three rising edges of ``tck`` reads either the last result whole or all 218 bits as 0, and every later capture reads all bits as 0 until done rises again. After done rises, captures read all bits as 0 for up to three more rising edges of ``tck``, and then the new result whole. The first failing address of a memory without a fail reads as 0.

Memory BIST
~~~~~~~~~~~

A BIST run starts when the run bit changes from 0 to 1. Write 1 to BIST_CTRL to start a run, and 0 before starting the next one. A 0 and then a 1 written during a run start one more run, which follows the first before the readies return. The slice first drains (see Ordering) and then runs March C- (10 operations per address) with four data backgrounds (all zeros, 5555, 3333 and 0F0F hexadecimal, each also inverted) on all 24 memories in parallel. It then sweeps every row, which invalidates both tables, sets done and raises both readies. The run keeps the slots, the AES keys and the Toeplitz key. From the rising edge of ``tck`` at which Update-DR loads the run bit, the readies return within 50,000 cycles of ``clk``. With an idle slice this takes about 10,600 cycles. done stays 1, and the status stays unchanged, until the next run is requested or ``rst_n`` is asserted. Configuration operations do not change them. done falls when the request reaches ``clk``, also when the run must first wait for a configuration to be applied.

A fail bit is sticky for the run, and the address is that of the first failing read in the memory. The memories are numbered as follows.

.. list-table::
   :header-rows: 1

   * - Memory
     - Contents
   * - 0 to 3
     - Server table of slot 0, bank *b* = index bits 9:8 in memory *b*
   * - 4 to 7
     - Server table of slot 1, bank *b* in memory 4 + *b*
   * - 8 to 23
     - Affinity cache, way *w* and bank *b* = set bits 9:8 in memory 8 + 4\ *w* + *b*

Within a memory, the row is index bits 7:0 or set bits 7:0.

Scan
----

There are 24 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Set ``test_mode`` to 1 for scan. ``scan_en`` at 1 shifts, at 0 captures. Shift runs at up to 100 MHz on ``clk``, and capture at speed. Every ``clk`` flip-flop is on a chain except the three flops of the reset synchronizer. The TAP's ``tck`` flops are not on a chain, so that the TAP stays operable during scan. The chain lengths differ by at most two flops. The chain order and the inversions along each chain are in the scan chain definition written by the flow.

With ``test_mode`` at 1 the reset synchronizer is bypassed, so ``rst_n`` resets the ``clk`` domain directly at the next edge.

Port timing
-----------

Budgets are the part of the cycle that the outside world uses, counted from the mean clock arrival at the slice's registers. They are the same in picoseconds in both grades, so the 1.50 GHz grade leaves 74 ps less of each port's cycle inside the slice. Drivers are ``BUFx4_ASAP7_75t_R`` and loads 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``desc_*``
     - ``clk``
     - 300 ps
     - 300 ps
   * - ``mig_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``dec_*``
     - ``clk``
     - 330 ps
     - 330 ps
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` in shift (10 ns)
     - 2 ns
     - 2 ns

``rst_n`` and ``trst_n`` are asynchronous. ``scan_en`` and ``test_mode`` are static within each test mode.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Change
   * - 1.0
     - First release.
   * - 1.1
     - The backend of a HOST decision carries the reason of the failed server-ID check in bits 1:0 (section Decision). In 1.0 it is 0. The IDCODE is 32'h1001_0001, with version 4'h1 (section Test access port). In 1.0 it is 32'h0001_0001. Ports, path codes, the lookup rate, the latency, ordering, configuration, migrations, BIST and scan access are as in 1.0.
   * - 1.2
     - A second speed grade runs ``clk`` at 666.6 ps (1.50 GHz). Its IDCODE is 32'h2001_0001, with version 4'h2, because its scan chains differ. Every port, register, budget and cycle count is that of revision 1.1, which the 1.35 GHz grade keeps unchanged, IDCODE included.
   * - 1.3
     - A low-power implementation of the 1.35 GHz grade gates the clock of each memory with the memory's enable (design plan, section Low power 1350). It has the function of revision 1.1 cycle for cycle at 740.7 ps. Its IDCODE is 32'h3001_0001, with version 4'h3, because its scan chains differ. Every port, budget and cycle count, and every register but the IDCODE, is that of revision 1.1. The 1.35 GHz grade of revision 1.1 and the 1.50 GHz grade are unchanged, IDCODE included.
   * - 1.4
     - The low-power implementation of the 1.35 GHz grade and the 1.50 GHz grade take four corrections of the memory BIST. BIST_STATUS captures a ``tck`` copy of the result (section Test access port). Before, a capture within about two ``tck`` cycles after ``rst_n`` or a run request cleared done could read done as 1 with fail bits and addresses cleared or changing. done falls when a run request reaches ``clk`` in every state (section Memory BIST). Before, a request that met a configuration's sweep left done at 1, with the last result, until the sweep ended. A configuration after a run keeps done and the status. Before, HASH_KEY and AFFINITY_CLEAR cleared them. Test-Logic-Reset clears the run bit however it is reached (section ``trst_n``). Before, only ``trst_n`` cleared it, so after a power-up through ``tms`` a run bit that came up as 1 made the next write of 1 start nothing. The IDCODEs are 32'h4001_0001 (1.35 GHz, version 4'h4) and 32'h5001_0001 (1.50 GHz, version 4'h5), because the scan chains differ. The 1.35 GHz grade of revision 1.1 (IDCODE 32'h1001_0001) and the slices of revisions 1.2 and 1.3 (32'h2001_0001 and 32'h3001_0001) keep the behaviour before these corrections.
