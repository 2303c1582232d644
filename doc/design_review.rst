.. ============================================================================
.. doc/design_review.rst : findings of the plan's design review
.. ============================================================================

==============================
Tarragon-PEB design review
==============================

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. A second pass over the same plan worked
through its ordering, deadlock and link-restart hazards. Every finding below
held for the plan, and its fix is part of :doc:`specification` and
:doc:`interface`.
No requirement was eased. Bench tests are named by their ``+test=`` value,
and the protocol models are described in :doc:`protocol_models`.

==============================
1. Findings
==============================

The table gives each finding's failing case, severity, fix and the test or
run that covers it. Each result names the commit or run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - The host sends only posted writes and the far end has nothing to send.
       ACKs ride only in headers, so none return, the 512-beat ring fills in
       about 600 ns, and replays are dropped as duplicates forever.
     - high
     - A header-only control frame carries an ACK or NAK owed for ACK_DELAY.
       It has no sequence number and is never kept for replay.
     - bench ``oneway`` (posted writes only, 16 KB reads with egress idle, no
       replay timeout allowed), replay model
     - pass, bench at 2d82c5c; replay model passes
   * - R2
     - In a frame of five writes with a bit flipped in beat 3, the first
       write reaches pcie_tx before the MAC flags the bad FCS, so corrupt data
       reaches the host, or the replay delivers the writes twice.
     - high
     - The receive FIFO is a frame store that releases only frames with a
       good end, rewinds bad ones and owes a NAK. Sequence and tag state change
       only for released frames.
     - bench ``replay`` (bad FCS and mac_rx_error on frames of writes and of
       completions, each TLP once and intact)
     - pass, bench at 2d82c5c
   * - R3
     - A frame length in the header is known only when the frame closes, so
       every frame must be stored whole before it leaves, or carry one TLP.
     - high
     - The header carries no length. The MAC's end of frame ends a frame and
       each TLP's header gives its length.
     - bench ``workload`` (packing of 256-byte writes, egress_util_pct at
       least 99%)
     - pass, egress 99.92% (bench at 2d82c5c)
   * - R4
     - A 256-byte sub-request released whole after its last beat puts 9
       output beats behind that beat, which leaves in cycle 11 or 12.
     - high
     - Cut-through release in address order as beats arrive, reading from
       the write skid where needed, merging only sub-requests already
       complete.
     - bench ``latency`` (assertion and measurement at 32, 64 and 256 bytes,
       max payload 256 and 512)
     - pass, 8.5 to 9.4 cycles (bench at 2d82c5c)
   * - R5
     - A core reset at one end restarts its sequence numbers at 0 while the
       far end expects 300, so the stale ACK corrupts the empty ring and the
       local tags never return.
     - high
     - INIT after a core reset. The receiving end restarts both sequence
       numbers, empties its ring and aborts its outstanding reads.
     - bench ``reset_core``, replay model (reset at either end)
     - pass, bench at 2d82c5c; replay model passes
   * - R6
     - A read split in four whose third part returns Unsupported Request
       never frees its tags, and after 32 such reads all tags are held. A
       poisoned part goes out as clean data.
     - high
     - Status and EP in the per-tag state. An error ends the read with one
       completion of that status, and EP is carried into merged completions.
       A completion to a tag not outstanding is dropped and counted.
     - bench ``completions`` (UR and EP at random, unknown tags, read
       bandwidth after errors)
     - pass, bench at 2d82c5c
   * - R7
     - pcie_tx holds beat A when the controller drops ready. A registered
       ready is seen a cycle late, so beat A is overwritten, or valid must
       drop every other cycle. mac_tx fails the same way.
     - high
     - pcie_tx_ready and mac_tx_ready drive their output registers' load
       enable through one multiplexer and a buffer tree. Input ports keep a
       registered ready with a two-entry skid.
     - bench ``stalls`` (single-cycle ready drops, mid-TLP and on eop), the
       ready-to-enable paths in the placed timing report
     - bench passes at 2d82c5c; on r18's final database (flow SDC, OpenRCX
       parasitics, SS) the worst path from pcie_tx_ready runs through its
       port buffer, one OR2 and a buffer tree of 15 loads into
       pcie_tx_eop's register with 200.1 ps to spare, and the worst from
       mac_tx_ready reaches the enable of the output registers' clock gate
       with 242.3 ps
   * - R8
     - A 48-beat frame is acknowledged 723 ns after its first beat against
       602 ns of ring, so egress stalls near 181 Gb/s.
     - medium
     - The maximum frame (18 beats) is derived so that it and the ACK delay
       fit in the ring's margin over the round trip. The bench MAC is paced at
       line rate and headers are rebuilt on replay.
     - bench ``workload`` (ring high-water mark, egress_util_pct through a
       600 ns loop)
     - pass, egress 99.92%, ring high water 478 beats (bench at 2d82c5c)
   * - R9
     - A 4,096-byte read needs Byte Count 4,096, then 3,840 and so on, but
       the tag table holds no byte count, so the host retires the tag after
       256 bytes.
     - medium
     - The per-tag state holds the remaining byte count and byte enables,
       and the traffic class returns in the fabric completion.
     - bench ``completions`` (4 KB reads at max payload 256 and 512, 64-byte
       splits, headers against the reference model)
     - pass, bench at 2d82c5c
   * - R10
     - Max payload is set to 128 and a core reset alone returns the core's
       copy to 256 while APB still reads 128.
     - medium
     - After a core reset the core reloads every setting from the register
       file and keeps pcie_rx not ready until the reload is done.
     - bench ``reset_core`` and ``reset_all`` (settings checked after the
       reset, reset in each cycle of a settings transfer)
     - pass, bench at 2d82c5c
   * - R11
     - Macros along the NW north edge leave a 26 um entry for a 265-pin bus,
       one pin every 0.1 um.
     - medium
     - Macros along the south edge in mirrored pairs with channels opening
       north, in two banks with a full-height gap below the inner corner.
       No pin faces a macro, pin pitch at least 0.2 um, a row within 5 um
       of every pin.
     - floorplan and pin placement run, CI floorplan check (pin sides, pitch,
       row distance), density per region at global placement
     - pass, floorplan check on run r07 and on run r15; density per region
       read at global placement and global route in runs r13 to r15 (the
       unbroken row overflowed at the inner corner, the two banks did not)
   * - R12
     - An early SRAM clock of 30 to 40 ps stated at FF becomes 54 to 72 ps
       at SS, giving 69 to 87 ps of skew against 80 ps.
     - medium
     - The offset is stated at SS, about 30 ps, which is about 17 ps at FF
       and leaves at most one hold buffer per macro input.
     - clock tree run (skew over all sinks at SS), FF hold report (macro
       share)
     - run r09: skew 76.8 ps (core_clk) and 73.5 ps (eth_clk) at SS over
       all sinks, SRAM clocks 1 to 22 ps early at SS, less than the 30 ps
       asked for. Run r12 (placement estimate): skew 93.9 and 117.3 ps at
       SS, not met; SRAM clocks from 50 ps ahead of to 8 ps behind the
       core_clk register mean of 475 ps; hold report after the tree, func
       mode at SS: SRAM inputs take 571 hold buffers (0.16% of cell area).
       Run r15 tree stage (placement estimate): skew 107.3 ps (core_clk)
       and 62.2 ps (eth_clk) at SS; the SRAMs, behind their units' clock
       gates, arrive from 6 ps before to 58 ps after the core_clk mean of
       332.5 ps, so the repair on the routed database now hangs their
       gates early (trial: 8 to 39 ps before the mean). Routed block r17
       (whole sign-off at 1f3b04f, own clock report, func SS): core_clk
       skew 209.5 ps over 25,169 sinks, not met; SRAM clocks from 31 ps
       before to 23 ps after the core_clk mean of 316.6 ps; SRAM inputs
       take 3,193 hold buffers (0.95% of cell area) at FF
   * - R13
     - W taken from the first synthesis counts DFFHQN, not SDFH, so
       utilization rises from 53% to 55 or 56% after the scan swap.
     - low
     - W is computed with the scan flop and lockup latch areas and the
       receive frame store included.
     - CI floorplan check (utilization over the L after the swap)
     - pass, 52.9% at the start (run r07)
   * - S1
     - Both bridges have every tag in use and both hosts keep reading. Each
       waiting read stops pcie_rx, and the completions that would free the
       other side's tags are stuck behind it, so both directions stop.
     - high
     - pcie_rx_np_stop stops only reads, early enough for the 16-entry queue
       to take the 8 reads still allowed. Posted TLPs and completions always
       proceed.
     - bench ``ordering`` (every tag in use, host keeps reading, completions
       and writes must pass)
     - pass, bench at 2d82c5c
   * - S2
     - A device writes a buffer and then returns a status completion. The
       write takes the pass-through path and the completion the reorder
       buffer, and an arbiter that sends the completion first lets the host
       read stale data. A sub-request can overtake an earlier write the same
       way.
     - high
     - A posted stamp on every read and every completion, in both
       directions. Neither leaves before the posted TLPs ahead of it, unless
       the completion has RO set.
     - bench ``ordering`` (pcie_tx held in bursts, writes and completions
       checked for order)
     - pass, bench at 2d82c5c
   * - S3
     - A sub-request returns in four 64-byte completions and its cut-through
       header covers 256 bytes. A posted write behind the first completion
       needs pcie_tx, which the unfinished completion holds, so ingress hangs.
     - high
     - A cut-through header covers only bytes of fabric completions already
       accepted. Later bytes go out under a new header.
     - bench ``completions`` (every RCB split, random splits), pipeline model
     - pass, bench at 2d82c5c; pipeline model passes
   * - S4
     - A frame with one 3DW read is 44 bytes and the MAC pads it with zeros,
       which the receiver decodes as a 4,096-byte read at address 0.
     - high
     - The bridge pads every short frame to 60 bytes with 0xFFFFFFFF, and
       the receiver stops at a DW with Fmt 111.
     - bench ``latency`` (single short read in a padded frame), control
       frames in every test
     - pass, bench at 2d82c5c
   * - S5
     - Tag 5 of a two-tag read returns Unsupported Request and both tags are
       freed. Tag 6 is given to a new read, and the old completion for tag 6
       is taken as the new read's data.
     - high
     - After an error every sibling tag stays allocated, its data dropped,
       until its own final completion has arrived.
     - bench ``completions`` (UR on one part while the others are in
       flight), pipeline model (tag reuse)
     - pass, bench at 2d82c5c; pipeline model passes
   * - S6
     - After a core reset the far host still owes a completion to tag 0,
       which the new free list gives to another read. A repeated INIT also
       makes the far end restart twice and send two different frames as
       frame 0.
     - high
     - A session number in fabric tag bits 9:6, changed at each INIT, and no
       sequenced frame after INIT until the far end's first frame without
       INIT. The replay model added that the session survives a core reset
       and that INIT_ACK echoes the session of the INIT it answers.
     - bench ``reset_core`` (far end misses the first INIT, INIT with reads
       outstanding), replay model and its four counterexample cases
     - pass, bench at 2d82c5c; replay model passes
   * - S7
     - The core domain is released before the APB domain at power-on. The
       core side of the settings transfer sees a request from APB flops
       that have not yet been reset, loads undefined MAC addresses and
       EtherType, and the first INIT frame leaves with them.
     - high
     - apb_rst_n also enters a three-stage reset synchronizer in the core
       domain. The core side takes no settings bundle while it shows the
       APB domain in reset, nor afterwards until the request from the APB
       side has been seen low.
     - RTL simulation of every bench run from random register values
       (Verilator, unique X initial values, seed 2); the gate-level runs
       of the sign-off from three random starts did not reach it
     - pass: twelve bench runs, and the twelve runs from random values
       with seeds 1 to 4 and 6 to 10; without the fix seed 2 stops at
       35.28 ns in all twelve and seed 9 at 31.75 ns. Seed 5 stops at 2 ns
       on a frame builder assertion checked before the core reset has first
       asserted, with or without the fix
   * - S8
     - The registers behind the transmit FIFO and the receive frame store
       (mac_tx_data and the skid beat on the transmit side, the frame
       store's read data) load the storage word under the read pointer
       whenever they are free, also while that word is being written from
       the other domain. mac_tx_data can then change, or go metastable,
       at the pins while mac_tx_valid is low.
     - medium
     - Not yet fixed. Load the data registers only when the synchronized
       pointers show a word, so that the pins hold their last value while
       valid is low.
     - found by reading the netlist's crossings; no test yet (the
       sign-off's crossings check accepts the structure as qualified and
       does not judge data stability)
     - open
