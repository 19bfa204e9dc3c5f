Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits, errors, mode changes and the budgets.
Each row below is a fault that was shown with its failing case, with the fix
now in the specification and the test or run that covers it. Runs of the
testbench are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A descriptor went to a free core before its association and midstate
       reads, so a core was busy 202 cycles a two-block message and two
       cores gave 101 cycles a message, over the target of 100.
     - high
     - The next message's association and midstate reads overlap the current
       outer block, and the final addition is folded into the next block's
       load, so a core is busy 195 cycles and two cores give 97.5.
     - ``workload``: figure ``message_interval_cycles``, goal at most 100
   * - DR2
     - The transmit formatter wrote the key ID after hashing, so a frame that
       arrived with key ID 0 while phase 1 selected 0x11 was hashed over 0
       and sent with 0x11, and every receiver rejected it.
     - high
     - The assembler hashes the selected key ID and sequence number, and the
       formatter writes the same registered values. The checksum update
       covers them.
     - ``keys`` and ``review``: frames whose incoming key ID and sequence
       number differ from the selected ones, compared byte for byte with the
       reference model and looped back into a receive port
   * - DR3
     - One replay window per association on the PTP ``sequenceId`` rejected
       a Follow_Up after its Sync and an Announce far behind, because PTP
       numbers each message type separately.
     - high
     - Replay protection uses the TLV's ``sequenceNo``, written from one
       counter per transmit association.
     - Murphi message model. ``replay``: Sync, Follow_Up, Announce and
       Delay_Resp interleaved on one association, all accepted, replayed
       copies rejected
   * - DR4
     - The association needed 93 bits in a 64-bit word, and a write that
       installed a next key also rewrote the highest sequence number, so a
       replayed message passed after every key rollover.
     - high
     - Key IDs are 16 bits and larger ones match nothing. Sequence state is
       in its own word, which configuration writes never touch.
     - ``keys``: a next key installed mid-traffic, then an accepted message
       replayed and rejected, and a key ID of 65,536 with ``UNKNOWN_KEY``
   * - DR5
     - The key switch passed five registers, not the four that were claimed,
       with no margin to the limit of five cycles.
     - medium
     - The partition's phase flip-flop toggles on the spine register's pulse
       directly, so four cycles, counted as the specification states.
     - ``workload``: figure ``key_switch_cycles``, goal at most 5, with first
       beats on all eight ports around the switch
   * - DR6
     - An Announce with a path trace hashes three inner blocks and took 285
       cycles, 55 over the 230-cycle latency. The key is known only from the
       TLV at the end of the message.
     - high
     - The 230-cycle bound is stated for two-block messages in frames that
       end with the message. Each further block adds 65 cycles and each
       further beat of the frame one, so three-block messages miss the bound
       (297 cycles at worst).
     - ``latency``: figure ``tag_latency_cycles``, goal at most 230, and
       three-block frames and frames with bytes after the message checked
       against the two-block frame of the same headers plus 65 cycles a block
       and one a beat, figures
       ``tag_latency_3block_cycles`` and ``tag_latency_trailing_cycles``
   * - DR7
     - A fabric reset in the middle of a table write cleared one side of the
       crossing while the other still used it, and a core reset left an AHB
       read waiting for an acknowledge that never came.
     - high
     - Both ends of the crossing are cleared by either reset, data registers
       are not reset, a request is raised only after the acknowledge is low,
       and core-side registers answer ERROR while the core is in reset.
     - Reset runs: each reset alone in mid-traffic and in each cycle of a
       handshake, at the minimum length, and an access in the first cycle
       after each reset ends
   * - DR8
     - With checkerboard bumps each rail's bumps are twice as sparse as in
       the kit's recorded case, so the top's planned share of drop could not
       be met, while the partition's share was more than its grid needs.
     - high
     - 2.4% at peak load is shared as 2.0% top and 0.4% partition, with M8
       and M9 strap pairs under every pad row and column and between them.
     - Sign-off ``ir`` at both levels on the workload, the IR maps, and the
       worst drop per partition and at the top before and after
   * - DR9
     - The hash cores sat behind clock gates whose enable was a busy flag
       reset to 0, so their synchronous reset never saw a clock edge, and a
       random done flag passed a random digest on after power-up.
     - medium
     - Clock gates pass the clock while their domain's reset is asserted.
     - Four-state reset simulation with no unknown control output after
       reset, and gate-level runs from random starts
   * - DR10
     - The clock budget of 330 + 230 ps with 35 ps of margin became 588 ps
       with the 5% late derate, and the trunk was planned on M7, which is
       vertical in this kit.
     - medium
     - Budgets of 300 ps at the top and 220 ps in a partition, 546 ps with the
       derate. The trunk runs north on M7 and east on M6.
     - Flat timing script: insertion delay at most 595 ps and skew at most
       100 ps at SS
   * - DR11
     - A key slot rewritten between a message's inner midstate read and its
       outer read 132 cycles later gave an ICV made with two keys.
     - medium
     - Both midstates are read at dispatch into the core's own registers.
     - ``keys``: a key slot rewritten while a message that uses it is in
       flight, with the outcome the interface manual states
   * - DR12
     - An association word had one valid bit for two key references. With
       no next key assigned, reference 1 read as slot 0 and key ID 0, so a
       sender that put key ID 0 in the TLV had its message checked with
       slot 0, another peer's key or, after BIST, a zero midstate anyone can
       use.
     - high
     - Each reference has its own valid bit. An invalid reference matches no
       key ID, and a transmit message that selects one gets ``UNKNOWN_KEY``.
     - Murphi message model. ``keys``: key ID 0 against an unused reference on
       receive, and a switch to an unused reference on transmit
   * - DR13
     - A receive message dispatched before software cleared the sequence state
       of a restarted peer matched its old ICV afterwards and wrote its high
       number back, so the new peer's numbers 1, 2, 3 were rejected.
     - high
     - ``SA_RESET`` stops receive dispatch, waits for every dispatched
       receive verdict, then writes the association and sequence words in one
       cycle.
     - Murphi pipeline model. ``review``: ``SA_RESET`` with a receive message
       in flight, then the new peer's first numbers accepted
   * - DR14
     - A core reset returned the key phase to 0 while the tables kept the
       keys of phase 1, and the streams took frames at once, so every port
       tagged with the next key before its switch time. At power-up the
       association table holds random valid bits.
     - high
     - After a core reset the streams take nothing until software sends
       ``START``, which carries the key phase to all partitions through the
       spine register.
     - ``review`` and the reset runs: streams not ready after a core reset in
       phase 1 until ``START``, and the phase ``START`` sets
   * - DR15
     - Transmit messages queued under phase 0 while ``txo_ready`` was low
       looked their reference up after the switch, when software had already
       loaded the next key into the retired reference, so they left under a
       key not yet due.
     - high
     - ``STATUS.tx_old_phase`` is set while a transmit message of the other
       phase awaits dispatch, and the interface forbids rewriting the retired
       reference or its slot while it is set.
     - ``review``: a message held across a switch leaves with the phase-0 key,
       and the status bit is seen set and then clear
   * - DR16
     - Inner and outer midstates of a slot were written by separate SRAM
       writes several cycles apart, so a dispatch between them copied the new
       inner and the old outer midstate, and the ICV matched neither key.
     - high
     - Both midstates are derived before either is distributed, staged in
       the partition, and written in the same cycle. A dispatch reads both in
       one cycle.
     - ``review``: ``KEY_WRITE`` of a slot while messages that use it are
       dispatched back to back, every ICV matching exactly one key

Checked and found sound: macro area (5,239 um2), the partition of about
136 um square with both macro stacks, pin density on the outer edges and the
west edge, message buffer access slots and space at full load, the round-loop
allowance at SS, the key installation path, and equal-depth delivery of the
switch.

Lower findings folded into the design without a row: a computed UDP checksum
of 0x0000 is sent as 0xFFFF, and each core has its own staging register so
the two cores never wait on one.
