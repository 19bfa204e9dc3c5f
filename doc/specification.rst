Specification
=============

rombowline-pae computes and checks IEEE 1588 AUTHENTICATION TLV integrity
check values for eight switch ports. Each port has a partition, ``pae_port``,
which tags transmit messages and verifies receive messages with HMAC-SHA256
truncated to 128 bits. The top level, ``pae_top``, holds the AHB-Lite register
block, a SHA-256 core that turns new keys into inner and outer midstates, the
pipeline that distributes keys and table writes to the partitions, and the
scheduler that switches keys at a programmed PTP time. The kit is ASAP7 and
the flow is OpenROAD-flow-scripts.

What is seen at the ports and registers, including every outcome code, the
word layouts of the memories and the order of colliding requests, is given in
the interface manual. This manual gives the design behind it.

Function
--------

A transmit frame arrives from the port's timestamping logic with its one-step
egress timestamp already written. The engine finds the PTP message and its
AUTHENTICATION TLV, looks up the association named by the TLV's ``SPP``,
selects the key reference of the current key phase, writes that reference's
key ID and the association's next sequence number into the TLV, computes the
HMAC over the message with ``correctionField`` taken as zero, writes the first
16 bytes as the ICV, updates the UDP checksum and sends the frame on. A
receive frame is checked the same way against the key reference whose key ID
it carries, its sequence number is checked against the association's replay
window once the ICV matches, and it leaves unchanged with a verdict.

``correctionField`` is hashed as zero so that transparent clocks can update
it. Egress timestamps are covered, which is why the timestamping logic sits
before the engine.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - contents
   * - partition
     - ``pae_port``
     - 8 (``u_port0`` to ``u_port7``)
     - parsers, message buffer, dispatcher, block assembler, hash cores,
       association and replay check, output formatters, configuration and
       status, memory BIST, five SRAMs
   * - top
     - ``pae_top``
     - 1
     - register block, clock crossing, key derivation, key distribution, key
       switch scheduler, reset synchronizers

The partition instances are written out by name. ``HASH_CORES`` (1 to 3) is
the sizing parameter of ``pae_port``. It is set once, after the first
synthesis, to bring the partition nearest 26,000 placed instances without
giving up the throughput target (`Sizing`_).

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - domain
     - setup and hold uncertainty
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - partitions and most of the top
     - 35 ps and 8 ps
   * - ``fabric_clk``
     - 2.352 ns (425 MHz)
     - 10 ns
     - AHB-Lite register block
     - 70 ps and 8 ps

The clocks are asynchronous. Setup is signed off at SS (0.63 V, 100 C), hold
at SS and FF, with a 5% on-chip variation derate early and late on cells and
nets and 10% on the SRAM macros, whose Liberty is typical only. In ``func``
``scan_en`` and ``test_mode`` are 0, in ``shift`` both are 1.

The top's flow repairs hold against a larger uncertainty than sign-off
judges, 25 ps on ``core_clk``, because its estimate read hold up to 20 ps
better than sign-off's extraction on the top's own paths in run 13. Runs 13
and 14 also needed 88 ps at the partitions' clock pins, since the flow then
estimated the trunk's wire at 5.93 ohm/um where the extraction read 13.3 to
14.9 ohm/um (a partition's clock pin at 287 ps at FF in run 14's global
route, 357 ps in its sign-off). The trunk's estimate now follows the
extraction, and the extra uncertainty at the partitions' pins is gone.

The estimate at global routing still reads a few inputs inside its margin
where the routed top misses hold at FF: the flow-control inputs
``txo_ready`` and ``rxo_ready`` of the four western partitions, which have
only their port buffer at the top, and some of the scheduler's time
registers (run 30: -9.4 ps routed on an endpoint that the estimate read
above +10 ps with its 25 ps of uncertainty). These endpoints are taken from
the routed top. ``make -f flow/flow.mk top-hold-feedback`` times the routed
database as sign-off does and lists each endpoint below 2 ps at FF with the
delay cells it needs (``flow/pae_top/hold_feedback.txt``, written from run
30), and global routing puts them in ahead of its own hold buffers, so that
the detailed route sees them as any other cell. A buffer inserted on the
routed database instead needs another detailed route, and in run 29 that
route also rerouted the trunk.

Both SDC files of the top hold every pin to the kit's 320 ps of slew
(``set_max_transition`` on the design), also the partitions' inputs and the
block's ports, which no Liberty limit covers. Before that limit, run 20's
global route left ``cfg_valid[3]`` at 2.3 ns of slew into ``u_port3`` after
about 600 um of unbuffered wire, and 61 scan outputs at up to 4.0 ns at their
ports, and no check saw either. A net that reaches several partitions gets a
buffer at each partition's pins, and an output port that lies far from its
port buffer gets a second buffer at the port, since the flow's design repair
leaves a net that ends on a port alone. No wire of a port's chain of buffers
runs more than 100 um from its driver: longer ones get repeaters at global
routing, where they do not cross a partition, since the estimate there reads
such a wire's slew below sign-off's extraction.

Flip-flops use synchronous resets, because ASAP7 scan flip-flops have no
asynchronous reset. Datapath registers that are always written before they
are read have no reset.

Partition datapath
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
     - function
   * - stream parser
     - ``pae_parser``
     - ``u_txi_parser``, ``u_rxi_parser``
     - one beat a cycle, writes the buffer, parses headers, queues a
       descriptor
   * - message buffer
     - ``pae_msg_buffer``
     - ``u_msg_buffer``
     - 256 x 128 SRAM and its arbiter
   * - dispatcher
     - ``pae_dispatch``
     - ``u_dispatch``
     - descriptor queues, association lookup, key selection, midstate reads,
       core allocation
   * - block assembler
     - ``pae_assembler``
     - ``u_assembler``
     - byte alignment, zeroed ``correctionField``, key ID and sequence number
       substitution, padding, a staging register for each core
   * - compression core
     - ``pae_sha_core``
     - ``u_core0`` and up
     - ``HASH_CORES`` copies, one round a cycle
   * - association and replay check
     - ``pae_sa_check``
     - ``u_sa_check``
     - association table, replay window, arbiter, verdict
   * - output formatter
     - ``pae_emit``
     - ``u_txo_emit``, ``u_rxo_emit``
     - reads the buffer, writes the TLV fields and checksum, drives the
       output stream
   * - configuration and status
     - ``pae_cfg``
     - ``u_cfg``
     - command beats, midstate SRAMs, key phase, counters, read data
   * - memory BIST
     - ``pae_mbist``
     - ``u_mbist``
     - March C- over the five SRAMs

Messages enter on ``txi`` and ``rxi`` and leave on ``txo`` and ``rxo``. Each
input stream has its own parser, which writes every beat into its half of the
message buffer as it arrives (beats 0 to 127 for transmit, 128 to 255 for
receive, each a circular buffer) and, at most two cycles after the last beat,
queues a descriptor. The descriptor holds the buffer address, the PTP header
offset, ``messageLength``, ``SPP``, ``keyID``, ``sequenceNo``, the parse
outcome and, for transmit, the key phase in the cycle the first beat was
taken. The parser finds every field at a byte offset known from earlier beats:
``messageLength`` comes in the PTP header, so the TLV's position is known long
before the TLV arrives, and the parser keeps up with one beat a cycle.

The AUTHENTICATION TLV is located from ``messageLength`` as the last TLV of
the message, which IEEE 1588-2019 (clause 16.14) requires, so the TLVs ahead
of it are hashed and not walked. A TLV chain that is malformed ahead of the
AUTHENTICATION TLV is therefore not reported. It is covered by the ICV all the
same.

The dispatcher takes descriptors of both streams, alternating when both wait,
and prepares the next message while the cores are busy. Frames with a parse
outcome other than ``PASS`` are not hashed: they pass to their output in order
with that outcome. For the others the dispatcher reads the association
through the arbiter, selects the key reference (by phase on transmit, by key
ID on receive), and for a transmit message takes the association's next
sequence number. It then reads the inner and the outer midstate of the key
slot in one cycle into the waiting core's own registers. A core therefore
moves from one message to the next without a gap, and a later write to that
key slot cannot reach a message already dispatched.

Each core has a result slot for each stream, and each stream has one parking
register beside the cores. The transmit slot holds the key ID, the sequence
number and the computed ICV, and the receive slot holds ``SPP``, the sequence
number, the received ICV and whether it matched. The transmit parking register
holds the same fields as its slot, and the receive parking register all but
the received ICV. A message is granted to the lowest free core whose slot of
its stream is unclaimed. If there is none, it is granted to the lowest free
core while the stream's parking register is empty. The message claims the
slot at the grant, and a result still in the slot moves to the parking
register, where a result still in its outer block completes. A message's own
slot is therefore free when it captures its received ICV and starts its outer
block. A parked receive result is compared with the received ICV left in its
core's slot, so that core's next ICV capture waits for the parked result's
digest.

Results leave in the order of their stream. The head of the order is read from
the parking register when this holds a result of the head's core, which is
then older than the one in the slot, and otherwise from the core's slot. A
slot or parking register is released when the formatter or the verdict takes
the result, and a slot also at resolution if its message dies. Results held by
a stalled output occupy at most that stream's slots and its parking register,
so the other stream keeps every core. With its output held, a stream therefore
keeps three finished results, and once ready rises they leave back to back.
In the testbench's ``latency`` run each of them starts at most 32 cycles after
the last beat of the frame before (3 cycles on transmit and 5 on receive as
built).

The block assembler reads the message from the buffer, aligns it to the PTP
header, takes ``correctionField`` as zero, substitutes the key ID and sequence
number on transmit, leaves out the ICV field, and adds SHA-256 padding whose
length counts the 64-byte key block already absorbed in the midstate. Each
core has its own staging register, which the assembler fills with the next
512-bit block while the core works on the current one. On receive the
assembler also captures the received ICV, which directly follows the hashed
bytes. After the inner blocks the core hashes one outer block from the outer
midstate over the 32-byte inner digest.

A transmit result goes to the transmit formatter in arrival order. A receive
result goes to the association and replay check, which compares the ICV,
reads the sequence word, judges the sequence number and writes the word back,
and then passes the verdict to the receive formatter. Verdicts are issued in
the arrival order of the receive stream. The formatters read each frame from
the buffer again and send it. On transmit with ``PASS`` they write ``keyID``,
``sequenceNo`` and the ICV from the same registered values that the assembler
hashed, and update the UDP checksum by the one's complement difference of the
24 changed bytes, which the parser summed as the frame arrived.

Compression core
~~~~~~~~~~~~~~~~

The compression round is the one-cycle loop that sets the clock. The round
state is a to h with W in a 16-word window. The sum h + K + W for the next
round is computed one cycle ahead, since the next h is this g, and the
remaining operands of the new a and e are reduced by carry-save adders into
one carry-propagate adder each. After 35 ps of uncertainty, the 5% derate and
the overhead of a scan flip-flop at SS, about 1,000 ps remain for the loop's
logic and wires. A core is placed as one compact group.

A block takes 64 round cycles and one cycle in which the final addition is
folded into the load of the next block, so blocks follow each other every 65
cycles. Each core holds a clock gate that is open while the core works, while a
block is offered, in the cycle its digest is presented and while its domain's
reset is asserted.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A two-block message hashes three blocks: two inner and one outer. The
association read and the midstate reads of a core's next message overlap its
current outer block, so a core is occupied 195 cycles a message, and two
cores complete a message every 97.5 cycles at full load. That leaves 2.5
cycles a message for arbitration waits against the target of 100. The overlap
holds with one stream loaded alone as with both, because a core takes the next
message of a stream while its slot still holds the previous result, which
then moves to the stream's parking register. The ``workload`` run of the
top's testbench loads every port with two-block messages on both streams, then
on the transmit stream alone and then on the receive stream alone. The worst
port completes one every 97.5 cycles with both (figure
``message_interval_cycles``), 97.7 with transmit alone
(``message_interval_transmit_cycles``) and 98.0 with receive alone
(``message_interval_receive_cycles``).

The uncontended latency of a message is counted from its last input beat to
its last output beat. A two-block message hashes up to 119 bytes, which covers
every PTP message that carries only the AUTHENTICATION TLV. The first block
cannot start before ``SPP`` and ``keyID`` are parsed, and they come at the end
of the message.

.. list-table::
   :header-rows: 1

   * - step
     - planned cycles
     - as built
   * - TLV fields parsed after the last beat
     - 2
     - 3
   * - association read and key selection
     - 2
     - 2
   * - midstate reads into the core, first block staged
     - 2
     - 9
   * - three compressions
     - 195
     - 195
   * - ICV compare, replay check and write-back (receive) or ICV write
       (transmit)
     - 3
     - 0 (transmit), 2 (receive)
   * - buffer read and ten output beats
     - 12
     - 12
   * - total (limit 230)
     - 216
     - 221 (transmit), 223 (receive)

The totals as built are those of the testbench's ``latency`` run, and the
steps are split by the cycle counts of the units. The first block is staged
only after the association read, because the
assembler substitutes the key ID and sequence number that the lookup returns.
Reading the five beats of an unaligned first block takes the seven extra
cycles. The totals are for an uncontended ten-beat frame.

Each further inner block adds 65 cycles, and each further beat of the frame
adds one cycle, because every output beat leaves only after the outcome is
known. Bytes after ``messageLength`` are carried through and count as beats
too. In the testbench's ``latency`` run the worst two-block framing, a receive
frame with two VLAN tags, IPv4 with IHL 15 and ``messageLength`` 135 (15
beats), takes 228 cycles. A three-block message (120 to 183 hashed bytes, such
as an Announce with a path trace) in the same framing with ``messageLength``
199 (19 beats) takes 297 cycles. Two-block messages in that framing followed
by 116 to 172 further bytes (frames of 341 to 397 bytes) take 233 to 238
cycles.

The 230-cycle requirement is therefore met for two-block messages in frames
that end with the message and its Ethernet padding. It is missed by messages
of three or more blocks, because the key is known only from the TLV at the end
of the message.

Sizing
~~~~~~

With one core a message occupies it 195 cycles, so ``HASH_CORES`` = 1 misses
the throughput target. The first synthesis of the partition counted 53,737
cells with one core, 68,680 with two and 84,226 with three, each core adding
about 15,000 cells with its staging and dispatch registers. ``HASH_CORES`` is
therefore 2, the nearest to 26,000 placed instances that keeps the target.

Every unit came out well above its planned count, and the partition is about
2.6 times the planned 26,000 instances (67,145 placed in run 5 of the run
table). The largest units are the compression cores (about 11,000 cells
each), the parsers (about 7,000 each), the assembler (7,300) and the transmit
formatter (6,000). Flip-flops are a sixth of the cells, and each stored bit
with its enable and select costs five to six ASAP7 cells. The outline below
is derived from the synthesized area, not from the original estimate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - words x bits
     - contents
   * - ``u_cfg/u_mid_inner``
     - ``fakeram7_64x256``
     - 64 x 256
     - inner midstate of each of 64 key slots
   * - ``u_cfg/u_mid_outer``
     - ``fakeram7_64x256``
     - 64 x 256
     - outer midstate of each key slot
   * - ``u_sa_check/u_sa_table``
     - ``fakeram7_128x64``
     - 128 x 64
     - association word by ``SPP``
   * - ``u_sa_check/u_replay``
     - ``fakeram7_128x64``
     - 128 x 64
     - sequence word of each association
   * - ``u_msg_buffer/u_msg_buf``
     - ``fakeram_256x128``
     - 256 x 128
     - message beats of both streams

Every macro is single-port with a one-cycle read and no write mask, behind a
wrapper (``pae_sram_64x256``, ``pae_sram_128x64``, ``pae_sram_256x128``)
that also holds the BIST multiplexer and a comparator for BIST reads. The
kit's Liberty for these macros is typical only, so figures that depend on it
are estimates. The project's own simulation models of the macros are in
``rtl/macros``. The word layouts are given in the interface manual.

A midstate word is 256 bits, and the configuration bus carries 64 bits a beat,
so the partition stages all eight beats of a ``KEY_WRITE`` and writes both
midstate SRAMs in the same cycle. A dispatch reads both in one cycle. The two
accesses are arbitrated, so a message always gets both midstates of one key.

Association, replay and key switch rules
-----------------------------------------

An association is either a transmit or a receive association and holds two
key references, each with its own valid bit. Key IDs are 16 bits, and a TLV
key ID of 65,536 or more matches no reference. The global key phase, one bit,
selects the transmit reference. The key switch flips the phase in all eight
partitions on the same cycle. A receive message uses whichever valid
reference carries its TLV key ID, so messages in flight across a switch still
verify.

Replay protection uses the TLV's own sequence number, not the PTP
``sequenceId``, because PTP keeps a separate ``sequenceId`` for each message
type and answers reuse the number of the request. Every transmit association
has one counter, so a receiver sees increasing numbers whatever the message
type. A receive association keeps the highest accepted number and a window of
31 numbers below it in its sequence word, with the serial-number comparison
of RFC 1982 over 32 bits, and both are updated only when the ICV matches.
Configuration writes to the association table never touch sequence state,
which is written only by ``SA_RESET``.

All accesses to the association table and the sequence words go through one
arbiter: dispatch lookups (with the transmit counter's increment), verdict
read-modify-writes and configuration writes. A verdict's read, check and
write-back hold both tables until the write completes, and a lookup or
configuration write waits. There is no bypass.

``SA_RESET`` is the command for a peer that restarts with a new key and
numbers from 1. The partition stops receive dispatch, waits until every
receive message already dispatched has written its verdict, writes the
association word and the sequence word in one cycle and resumes. Without the
drain, a message of the old peer dispatched before the reset could match its
old ICV afterwards and write its high number back over the cleared state, and
the new peer's numbers would then be rejected as replays.

An unused key reference has its valid bit clear. Without it, a reference of
all zeros would read as slot 0 with key ID 0, and a sender could have its
message checked with whatever key slot 0 holds, which after BIST is a zero
midstate that anyone can compute with.

A transmit message takes the key phase of the cycle in which its first beat is
accepted, and looks its reference up when it is dispatched, which can be much
later while ``txo_ready`` is low. Software must therefore not rewrite the
reference of the retired phase or its key slot until every such message has
been dispatched. Each partition reports ``sts_tx_old`` while a transmit
frame of the other phase is still arriving or waits for dispatch, and the
register block shows the OR of all partitions as ``STATUS.tx_old_phase``,
held set around each change of the phase (`Top level`_). The
transmit parser counts frames of each phase from the first beat until the
dispatcher takes the descriptor, and the dispatcher covers the rest.

These rules were model-checked in Murphi before the association and replay
check was written (`Protocol models`_).

Protocol models
~~~~~~~~~~~~~~~

``make model`` runs two Murphi models (rumur), each in about a minute, and
``make -f model/model.mk model-faults`` puts each known fault back and
requires each to be caught.

The message model holds one transmit association at a sender and its receive
association at a receiver over two lives of the peer, with several message
types on one association, duplicates, reordering, loss, a forgery, a key
switch, an unused key reference and table rewrites. The sequence space is cut
to 8 numbers with the same serial comparison (half range 4, window 2), and
the first life crosses the wrap. It checks that each genuine message is
accepted at most once, that no forgery is accepted, that every verdict equals
an ideal receiver's, and that nothing is checked under an invalid reference.
It leaves out the ``SPP`` and direction checks, transmit frames without a key
and the switch timing. It caught each of these faults when put back: an
``SA_WRITE`` that clears sequence state, an ``SA_RESET`` without the drain,
replay keyed on the PTP ``sequenceId``, a key match that ignores the valid
bit, and a restarted peer that keeps its key ID.

The pipeline model holds the partition's two tables for two associations,
two cores, three transmit and three receive messages and two commands
(``SA_WRITE`` or ``SA_RESET``), with sequence words reduced to a version count.
It checks one access per table a cycle, that every write-back is based on the
value it read, that no verdict from before an ``SA_RESET`` writes the cleared
word, that verdicts leave in arrival order, and that all work can always
finish. It leaves out the reads, ``KEY_WRITE``, the message buffer and real
window values. It caught a transmit increment that does not hold the tables,
a missing drain, an ``SA_RESET`` that holds the arbiter during its own drain
(a deadlock) and verdicts in completion order.

What the models decided:

* A transmit lookup holds both tables until its increment is written back,
  as a verdict does, or a second dispatch reads a stale number.
* The arbiter's grant order is free. The checks pass with verdicts,
  configuration or dispatch first.
* ``SA_RESET`` takes the arbiter only after its drain ends.
* A restarted peer must get a new key ID, and the old one must stay in
  neither reference. With ``started`` clear, a stale copy under a still-valid
  key would be accepted and then refuse the peer's new low numbers.
* A number 2^31 or more ahead of the highest is judged old, so a copy could
  be accepted again after 2^31 later numbers. An association must be re-keyed
  before then, roughly every four minutes at full load on one association.

The counterexamples are bench cases: the vector cases ``model_verdict_order``,
``model_back_to_back``, ``model_rewrite`` and ``model_restart``, and the
``review`` run's ``SA_RESET`` with a receive message in flight.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - register block
     - ``pae_ahb_regs``
     - ``fabric_clk``
     - AHB-Lite slave, command and key staging, switch time, status
   * - clock crossing
     - ``pae_cdc_handshake``
     - both
     - request and acknowledge through synchronizers, held data, both ends
       cleared by either domain's reset
   * - key derivation
     - ``pae_keygen``
     - ``core_clk``
     - one ``pae_sha_core`` without staging, K xor ipad and K xor opad
   * - key distribution
     - ``pae_distribute``
     - ``core_clk``
     - command engine, configuration bus through the spine register, status
       return by a registered OR tree
   * - key switch scheduler
     - ``pae_scheduler``
     - ``core_clk``
     - registered time bus, comparison with the armed switch time, switch
       pulse
   * - reset synchronizers
     - ``pae_reset_sync``
     - each
     - one per domain

A write to ``CMD`` raises a request to the core domain. The command's data
stays in registers that cannot be written until the command ends, so the core
side can take it as it stands. The core side captures the whole command in
the cycle it accepts the request and executes it alone. For ``KEY_WRITE`` the
key derivation core computes the inner and the outer midstate, 130 cycles
for both, before either is sent, and the eight beats then go to the selected
partitions on consecutive cycles. Every beat passes a register at the spine
centre, the same depth for all eight partitions. Each partition returns
``sts_busy``, ``sts_rvalid``, ``sts_rdata`` and ``sts_tx_old`` through a
registered OR tree, and the command ends when no selected partition is busy.

The key switch fires on the first cycle in which the registered time is at
least the armed switch time. Counting from the cycle in which the time bus
first carries such a time, the time register is loaded at edge 1, the
comparison register at edge 2, the spine register at edge 3 and each
partition's phase flip-flop, which toggles on the spine register's pulse
directly, at edge 4. A first beat accepted in cycle 4 uses the new key. That
is four cycles, on the same cycle at every port, one inside the limit of five.
The configuration bus and the synchronized core reset pass the same spine
register.

``pae_distribute`` keeps a copy of the partitions' key phase and run state,
written at the same edge as theirs: from the spine register's switch pulse,
and from a registered copy of a ``START`` or ``STOP`` beat, since a partition
registers the beat and acts on it one edge later. The key phase, old-phase,
armed and running bits of ``STATUS`` each cross to ``fabric_clk`` through a
two-stage synchronizer of their own, so bits that change in the same cycle
can be read in either order. Software reads ``key_phase`` and
``tx_old_phase`` as a pair, so the core side spaces their changes instead.
Two bits that change at least six ``core_clk`` cycles apart (7.06 ns) are
read in that order, because the wire is bounded to one core period in the
SDC and a late first stage and the second stage take a ``fabric_clk`` period
each, 5.88 ns in all. Counting edges from the one that writes the partitions'
phase as 0, the status copies change as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - -1
     - ``tx_old_phase`` forced high, from the switch pulse or the ``START``
       beat on the partitions' pins
   * - 0
     - the partitions' phase is written
   * - 3
     - the OR tree's output counts the last old-phase first beat, taken in
       the cycle before edge 0, captured at edge 0 and then passing the
       parser's frame count and the tree's two levels
   * - 6
     - ``key_phase`` follows the partitions
   * - 7
     - ``armed`` falls after a fired switch
   * - 13
     - ``tx_old_phase`` follows the OR tree alone

``tx_old_phase`` thus rises seven cycles before ``key_phase`` changes and can
fall only seven cycles after it, six after ``armed``, and ten cycles after the
tree has counted every old-phase frame. No command ends before edge 6, so ``STATUS`` shows the phase of a ``START`` once ``cmd_busy`` clears.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous inputs. Each is
synchronized in its own domain by two flip-flop stages. In ``test_mode`` the
synchronizer is bypassed, so that scan patterns control the reset directly.
The synchronized core reset reaches the partitions through the spine register.
Clock gates pass the clock while their domain's reset is asserted, so gated
registers are reset too. The SRAMs are never reset.

While either reset is active, no port on its side accepts a transfer. A
partition's input ``ready``, output ``valid`` and ``sts_rvalid`` (with
``sts_rdata``) are registers gated with the partition's reset input, so they
are low from the first cycle in which that input is low, although the
registers clear only at the next edge. What each reset does alone is given in
the interface manual. The clock crossing is
cleared at both ends by either reset: each side sees the other's reset
through a synchronizer, and a request is raised only once the acknowledge is
seen low, so a reset on one side never leaves the other waiting.

The minimum lengths cover the slowest path that a reset must clear. A core
reset must be seen by the ``fabric_clk`` side of the crossing, which drops its
request, before the core side leaves reset: two core stages, up to three
``fabric_clk`` cycles of synchronizer (about six ``core_clk`` cycles) and the
spine register, about 10 ``core_clk`` cycles in all. A fabric reset must reach
the ``core_clk`` side of the crossing through its synchronizer, about four
``fabric_clk`` cycles in all. The minimum lengths below keep a margin of more
than 50% over both.

.. list-table::
   :header-rows: 1

   * - reset
     - needed
     - minimum
   * - ``core_rst_n``
     - 10 ``core_clk`` cycles
     - 16 ``core_clk`` cycles (18.8 ns)
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles
     - 8 ``fabric_clk`` cycles (18.8 ns)

Floorplan
---------

The partitions stand in a 2 x 4 array. The north row holds ``u_port0`` to
``u_port3`` from west to east in R0, the south row ``u_port4`` to ``u_port7``
mirrored about the x axis (MX), so the stream pins face the block's edge and
the configuration pins face the spine. A 24 um strip along the west edge holds
the top's logic. During global placement the key derivation core is fenced
across the spine's west end, from 60 um below the spine's middle to 120 um
above it, together with the key beat multiplexer that selects 64 of the 512
midstate bits for each configuration beat, and the register block, clock
crossing and scheduler are fenced south of it, so that the spine's tracks stay
free for the buses to the partitions and only the 64-bit beat leaves the
strip. A horizontal spine of 16 um between the rows carries the clock trunk,
the distribution registers and the reset pipeline. Plain channels between
partition columns are 8 um, within the limit of 12 um. A 6 um band along the
north and south edges holds the port buffers.

Inside a partition (in R0) the message buffer, association table and replay
window stand on the west edge, pins facing east, and the two midstate SRAMs
are stacked on the east edge, pins facing west. Stacked SRAMs stand 0.096 um
(two M4 pitches) apart, because an SRAM's lowest pin lies 0.012 um above its
edge and a wire on it is too close to the macro below (run 12). Macros sit
flush with the core edge, unrotated (R0 or MY), with a halo for about five
hold buffers on each input. Stream registers, parsers and formatters run along
the north edge, transmit in the west half and receive in the east half. The
hash cores sit in the middle, between the midstates and the buffer.
Configuration, BIST and the clock pin are on the south edge centre.

The macros of a partition cover 5,239 um2 (two 33.25 x 46.8 um, two
16.72 x 21.6 um and one 16.72 x 84 um). The partition's core area is
(macro area + 1.17 x synthesized cell area) / 0.53 on the floorplan's steps
(0.432 um wide and 2.16 um high), and its outline adds a ring of 1.08 um on
each side. The factor of 1.17 allows for the tree, timing repair and hold
buffers. The floorplan generator computes the outline from each synthesis.
The block is 4 partitions, 3 channels of 8.016 um and the 24 um strip across,
and 2 partitions, the 16.2 um spine and two 6.21 um port bands up. Channels
and strip widths are kept on the 0.048 um M5 track pitch, because the
partitions' origins are placed on it.

Synthesis maps the register arrays to flip-flops before it optimizes them, so
that every flip-flop keeps its index from the RTL, which adds 0.4% of cell
area (8,772.5 um2 for commit 7a828ba). Routed, runs 16 to 21 held
10,164.9 um2 of cells and 84.6 um2 of taps, 1.17 times the synthesized cells
(the generator used 1.21 before). At 53% the core is then
(10,164.9 + 84.6 + 5,239) / 0.53 = 29,224 um2, on the floorplan's steps
171.072 x 172.800 um, and the partition with its ring 173.232 x 174.960 um
(30,309 um2), the outline that the die-area goal holds. The block is then
4 x 173.232 + 3 x 8.016 + 24 = 740.976 um wide, 742.068 um with the core
inset that the top's floorplan generator adds on the east side, and
2 x 174.960 + 16.2 + 2 x 6.21 = 378.540 um high (280,910 um2). Runs 16 to 25
were built five width steps and one height step larger (175.392 x
177.120 um, 51.10% of the larger core), and their top's die was
750.708 x 382.860 um. Run 26 is the first at the outline.

The routed partition's utilization (standard cells with taps, and macros,
over the core) must lie between 50% and 53%. The ceiling is the
requirements'. The floor holds the outline from the other side, since below
50% the core is 6% larger than its cells need at 53%, more than two height
steps.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each level counts its port budgets from the clock at its own registers. The
block's budgets count from the register nearest the mean clock arrival over
the top's registers, as sign-off of the top counts them with every partition
as its timing view, and a partition's budgets count from its own register
nearest its mean. A partition's input delay is therefore what the top launches
(a block budget, or a top register's clock-to-output), the top's path to the
partition pin, and how much later the top's launching clock arrives than the
partition's reference register. Since the partition sees an ideal clock at
its pin, its budget also carries the derate of the trunk from the last buffer
shared with the top's taps to the partition pin, about 150 ps at SS and so
15 ps.

In run 25 the top's clock arrives 45 to 47 ps after the partitions' reference
registers at SS (late arrival 614.5 ps at the top's reference register and
616.2 ps at the spine register against 569.4 ps in ``u_port3`` and
``u_port7``), because the top's taps are balanced to the partitions' latest
register, the views' ``max_clock_tree_path``, and not to their mean. The top's
mean clock arrival is 576.6 ps at SS and 412.2 ps at FF, against 536.5 and
397.6 ps over every register of the block.

.. list-table:: Input budgets at SS
   :header-rows: 1

   * - partition inputs
     - launch
     - top's path to the pin
     - later clock at the top
     - trunk derate
     - input delay
   * - streams
     - 470 ps (block budget)
     - 120 ps
     - 45 ps
     - 15 ps
     - 650 ps (built with 500 ps, see below)
   * - configuration, ``core_rst_n``
     - 100 ps (spine register and its driver)
     - 205 ps (275 um)
     - 47 ps
     - 15 ps
     - 400 ps (367 ps needed)

Between a block pin and the partition pin lie the port buffer in the 6 um
band, a short wire and, on an input whose hold at FF needs it, a hold delay
cell. In run 25 that path took 117.2 ps at SS from ``p3_txo_ready`` to
``u_port3/txo_ready`` (an ``HB4xp67`` of 77.3 ps and a ``BUFx2``), which
gives the 650 ps of the table. The partition is built with 500 ps on its
stream inputs all the same: since the top's registers are balanced nearer
the partitions' mean (runs 26 and 27), the flat timing over both levels read
``txo_ready`` at +9.1 ps with 500 ps, and each partition view carries the
real setup and hold constraint of every input, which the top's sign-off
closes against (run 29: setup 34 to 62 ps at SS on the flow-control
inputs). The data inputs are registered at the
partition edge. The flow-control inputs ``txo_ready`` and ``rxo_ready`` steer
the output skid buffer in the cycle they arrive, through about 440 ps of logic
at SS, and they are the inputs that this budget binds.

``txo_ready`` binds hardest. In run 36 the top delivered it about 82 ps
later at SS and 23 ps earlier at FF than the 500 ps budget assumes, since
the top's mean clock arrival was about 66 ps later than the partitions' and
the west partitions' pins carry the hold feedback's delay cell. The window
is 105 ps wider than the partition's margin at that input, so no delay at
the top fits it. The routed partition therefore has a threshold-voltage
stage of its own for this input (``5_ready`` in ``flow/flow.mk``), timed
with ``flow/pae_port/ready_eco.sdc``, which sets ``txo_ready`` to an input
delay of 600 ps (``-max``) and -28 ps (``-min``). In run 37 it swapped 31
cells to SLVT on the paths to the ``skid`` registers and one to LVT on the
path to ``frame_sent``, and the top's sign-off then reads +13.7 ps of setup
at SS and +2.0 ps of hold at FF at that input. A change to the top's clock
tree or to the hold feedback moves the window, and the stage's SDC must
then be set again from the top's sign-off. The stream outputs get
500 ps of output delay, since the top's later clock adds to an output's time
instead of taking from it. The output budget of 500 ps holds with a port buffer of
``BUFx3`` or larger at the top, since a ``BUFx2`` into the 5 fF board load
takes 35 ps at SS with the derate.

The spine registers (the configuration bus, ``cfg_switch`` and the
partitions' reset) stand at the centre of the partitions' configuration pins,
(328.9, 191.4) um, because those pins lie along the spine from x = 53.8 to
604.0 um. The farthest pin is then 275 um away, and the buffered wire of the
spine takes 0.745 ps/um at SS (run 25: 397.6 ps over 534 um from the driver of
``port_rst_n`` to the feed buffer of ``u_port7``), so the configuration pins
get an input delay of 400 ps. The flow holds them there, fixed, through global placement,
so that their fanout cones follow, and frees them after it (run 29: 89
registers at (325.6, 189.3) um). The placer by itself puts these registers beside
the west strip, because the box of a net that reaches every partition does
not change while its driver stays inside it. Run 25 had them at x = 37 to
71 um, and its reset reached ``u_port7`` 545.0 ps after the partition's
reference register. The status pins feed the first OR tree register in the
spine with an output delay of 400 ps. ``core_rst_n`` is a configuration pin.
The scan pins are routed across the top from its west edge, and in ``func``
they get 600 ps in and out, which leaves about 500 ps for that route. In
``shift`` every port has 3 ns.

The partitions' timing views are written by ``write_timing_model``, one
corner a session, and it times the model without ``set_timing_derate``. The
flow therefore takes each input's setup and hold constraint again from the
derated timer of the same session and writes it over the model's value
where it is larger (1,444 of 1,452 constraints raised at each corner on
runs 26 and 28). Before that (runs 21 to 27) the top's sign-off read each
partition input about 5% of the partition's internal data path and clock
latency better than it is (23 ps on ``core_rst_n`` and 31 ps on
``txo_ready`` at SS in run 25). The outputs still have a single
clock-to-output table from the slowest path, so hold on an output whose
registers differ in depth reads better on the view than it is (137.7 ps on
``sts_tx_old`` at FF in run 25). The flat timing over the hierarchy
(``make check-flat-timing``) is the check of these budgets, and it writes the
worst slack of each class of partition pins.

The input constraints are scalars, timed with a sharp edge at the pin, since
the views are written without a driving cell. A slower edge at the top
delays the partition's port buffer: at ``txo_ready`` 18.5 ps of setup
between a sharp edge and the 73.5 ps edge of the hold feedback's delay cell
in run 33, which the top's sign-off did not see and the flat timing did.
With ``PAE_VIEW_INPUT_SLEW`` set, the views time setup at that slew, hold at
a sharp edge, and give every data input that slew as its
``max_transition``, so the top is held to the edge the view assumed. The
intended limit is 80 ps; the flow does not set it yet, since no top has been
built on such views.

Clock plan
----------

``core_clk`` enters at the southwest corner. A designed trunk with
triple-width, double-spaced wires runs north on M5 and M7 along the west
strip to the spine, then east on M6 to the spine centre, where an H-tree
splits to the quarter points and to the eight partition clock pins at the
centre of each inner edge. Every partition then sees about the same trunk
length, 861 to 883 um of routed wire in run 37 (the plan's 650 um does not
hold in this floorplan, as shown below). The
top's own registers are balanced to the partitions' registers by delay on
their branches. Inside a partition the SRAM clock pins are tapped about 50 ps
ahead of the registers that feed them, because the kit's SRAMs need about
50 ps of hold on every input and a partition has 812 SRAM inputs.

.. list-table::
   :header-rows: 1

   * - segment
     - budget at SS
   * - ``core_clk`` port to partition clock pin
     - 300 ps
   * - partition clock pin to register
     - 220 ps
   * - sum with the 5% late derate
     - 546 ps
   * - margin
     - 49 ps
   * - insertion delay limit
     - 595 ps

Skew is at most 100 ps over all core registers: 40 ps inside a partition,
30 ps between partition clock pins, and 30 ps between the top's registers and
the partitions' mean. Clock gates are ICG cells behind ``pae_clock_gate`` with
the test enable on ``scan_en``. There is one in each hash core and the key
derivation core, and one on each wide register that is only loaded: each
staging word and context register of a core in the assembler, each core's
midstate register and the data and ICV registers of its two result slots in
the dispatcher, the data registers of the two parking registers and the ICV
register of the transmit one, the assembler's previous-beat register and the
configuration staging register, 29 in a partition with two cores. Every gate
passes the clock while its domain's reset is asserted, so every flip-flop sees
a clock edge in reset.

The top's trunk (run 20) is 17 SLVT ``BUFx16f`` placed at the floorplan, with
its long runs held on M7 and M6 by the global router's guides. The top's
registers hang on taps of the early trunk nets and are balanced to the
partitions' registers at SS by chains of SLVT ``BUFx4f`` (20 to 30 a tap,
227 in all), at a target of the partitions' clock pins as estimated plus the
views' 259.2 ps from pin to register. The estimate takes the trunk's wire
at 15.5 ohm/um and 0.10 fF/um, which gives each stage the wire delay that
sign-off's extraction gave it in run 19; it put the pins at 341.4 ps at SS,
and sign-off of run 20 reads them at 360.6 to 375.0 ps, against the 300 ps
budgeted. Over the hierarchy the registers' clock arrives at 565.7 to
657.9 ps at SS, the top's at the late end: the insertion delay misses its
limit of 595 ps, and the skew (92.2 ps at SS, 99.8 ps at FF) keeps to
100 ps.

Since run 25 the top's taps hang on the latest trunk net that every
partition's clock passes, the output of ``clock_trunk_middle``, and no longer
on the trunk's root and its first stage. The partitions' clock comes down
about 330 ps of trunk at SS, mostly wire, which is barely faster at FF (313
ps in run 22), while chains of delay buffers are about 1.6 times faster at
FF; from the root, the top's registers were balanced at SS and then about
95 ps ahead of the partitions' at FF. From the later net the chains are 9 to
22 buffers a tap (13 or 14 for the strip's taps, which were 26 to 30), and
over the hierarchy run 25 reads 101.9 ps of skew at SS and 82.8 ps at FF
(run 22: 86.0 and 111.3 ps), with the insertion delay at 649.5 ps at SS and
476.0 ps at FF. The tree builder set the strip's taps by their registers in
the west strip, so the middle stage's net reaches them through up to about
330 um of wire, and their inputs missed the slew limit (0.337 to 0.394 ns at
SS in run 25). Those branches, some 460 um of wire on the middle stage's net,
also gave that stage 84.6 fF, four times any other trunk stage's, and every
partition's clock came later by it. Since run 26 a tap that the tree builder
moved more than 30 um off the trunk's run is driven by a ``BUFx16f``
repeater at the nearest point of the run, so the trunk's net keeps only
stubs, and ``fabric_clk`` is driven from its port by one too. Each branch's
latest register, not its mean, is balanced to the partitions' latest, since
with the mean there the top's registers came up to 26 ps after every
partition's in run 25 and set the insertion delay over the hierarchy.
The chains are set against the estimate, and sign-off's extraction of the
routed top can read a branch apart from the partitions' registers. Before
global routing the flow therefore lengthens or shortens the chains of the
branches listed in ``flow/pae_top/clock_balance.txt`` by whole buffers
(about 15 ps at SS and 10 ps at FF each), chosen from the branches' register
arrivals that ``make clock-stages`` reads on a routed top; in run 38 the
west strip's taps 0, 1 and 3 have 3, 2 and 1 buffers fewer and the key
derivation core's gated branch 3 more than the tree builder gave them.
Inside the partition the tree's leaves hold up to 40 registers within 80 um
(the builder chose 20 to 30 within 50 um), which takes a level out of the
tree and half its buffers: at the placed database of run 26 the latest
register came 19 ps earlier at SS and the spread fell from 46 to 37 ps. At
80 um some leaves were strung along a column, and sign-off of run 26 read
up to 68.4 ps of clock slew at TT on 39 register clock pins, against the
limit of 60 ps, which the builder's own leaves met.

The plan's trunk length of about 650 um does not hold in this
floorplan. Run 20's trunk runs from the ``core_clk`` port at (2.16, 4.05) um
north to the spine at (11.99, 191.43), east to the spine's middle at x =
199.4 and its centre at x = 386.8, out to the quarter points at x = 203.4 and
570.2, and on to the partition buffers at x = 111.7, 295.1, 478.5 and 661.9:
197.2 + 187.4 + 187.4 + 183.4 + 91.7 um, about 847 um of wire to every
partition clock pin. A balanced tree cannot give any pin less than the
farthest pin's distance from the port, and the partition buffer at x = 661.9
um in the spine lies about 847 um from the southwest corner along the
shortest Manhattan path, so this trunk is already near the least length that
the port's place allows. At the 13.3 to 14.9 ohm/um that sign-off's
extraction reads on the trunk's wires, 300 ps from port to partition pin
cannot be met with the port at the southwest corner, and with it the
insertion delay limit of 595 ps over the hierarchy; the miss is listed in
the README's open items. Sign-off's extraction does not model width: on
three trunk nets drawn at 1, 2, 3 and 5 minimum widths it read the same
resistance and capacitance each time (2,707 ohm and 24.2 fF on the root
net, runs/pae_top_clock_1.rst), since the kit's rules hold one width a
layer. The trunk keeps its triple width, which lowers the real wire's
resistance, although sign-off does not credit it. Meeting the budget needs the clock to enter nearer
the spine's centre, which the plan's port placement fixes, or a trunk on
lower-resistance layers, which the plan keeps for power.

The partition's tree as built (run 12) uses SLVT buffers (``BUFx12f``,
``BUFx8``, ``BUFx4f``), with clock wires estimated on M5 while it is built.
The SRAM clock pins are taken off the clock net before the tree is built.
Afterwards each gets a ``BUFx8`` of its own beside the macro, driven from the
input net of the nearest leaf buffer of the ungated tree, so that no SRAM is
clocked behind a clock gate and the SRAM pins keep a sharp edge (33 ps of slew
at SS). From sign-off's extraction at SS, with the port's driver counted, the
registers' clock arrives 224 to 272 ps after the partition's clock pin (median
243 ps), against the 220 ps and 40 ps budgeted. The SRAMs are not early as
planned. Their clocks arrive 263 to 302 ps after the pin, because the SRAM
buffer (46 ps with the macro's clock pin as load) is slower than the leaf
stage that it stands in for. An earlier figure of 177 to 204 ps came from the
tree stage's hold reports, which are at FF. Hold repair added 9,100 buffers,
4,084 of the 5,844 after the tree on scan inputs, where chains stitched by
location cross from one clock-gate branch to another.

The SRAM buffers now take their input two levels of the tree above the
nearest leaf buffer (``PAE_SRAM_TAP_LEVELS``). Measured the same way on the
tree's database with estimated wires at SS, run 12 had its SRAM clocks at 272
to 305 ps against a register median of 260 ps, and the partition built from
commit 7a828ba has them at 228 to 247 ps against 267 ps, with 6,812 hold
buffers after the tree instead of 8,714. That partition has not been routed
yet, so these figures are estimates.

Power plan
----------

Power comes from a bump array at 50 um pitch over the whole block, VDD and
VSS alternating as a checkerboard, so each rail's bumps are 100 um apart along
a row or column. Each bump lands on a 16 um pad, and sign-off feeds each rail
at points on its straps under the pad, a strap's width apart along each strap
over the pad's whole height (1,200 points a rail since run 24; three a strap
before). M8 and M9 carry no signals and are
covered with VDD and VSS strap pairs, a pair under every pad row (M8) and
column (M9) and further pairs between them. M7 straps are sized for drop:
0.544 um wide at a 5.4 um pair pitch since run 24 (10.8 um before). The
partitions draw nearly all of the top's power through the top's grid above
them, and at 10.8 um sign-off of run 22 read 2.351% of VDD drop at a
partition's centre. A drop analysis of the floorplan's grid with the
partitions' power alone, at the kit's resistances and the pads' sources, read
2.12% at 10.8 um, 1.98% with straps twice as wide and 1.59% with twice as
many, so the pitch was halved; run 25 reads 1.60% (VSS 1.44%) in sign-off.
The top's grid reaches each partition's M6 pins through a macro grid.
Partitions use M1 and M2 rails with M5 and M6 straps, and M5 straps over the
macros reach their M4 pins. The vias there are drawn with an M4 enclosure
five minimum widths high (0.120 um), since the kit forbids M4 an even number
of minimum widths high and the macros' M4 rails are four.

The limit is 3% per rail at 1.25 times peak-load power. Static drop scales
with current, so that is 2.4% at peak-load power, which sign-off measures. The
top's grid carries the current sideways from the bumps and takes 2.0%, and
each partition's own grid 0.4%. Peak-load power is that of the testbench's
workload run, with 4 mW added for each 64 x 256 and 256 x 128 macro and 2 mW
for each 128 x 64, on top of the macros' own Liberty power. The early estimate
is about 45 mW a partition and 15 mW at the top, 375 mW over 0.167 mm2 or
2.2 W/mm2. The hash cores sit in the partition's middle, away from the trunk
in the spine, and the grid is denser over the spine, where the trunk buffers
draw their current.

Test
----

Every flip-flop except the synchronizers' is a scan flip-flop (``SDFH``, with
only a QN output, so chains invert). Each partition has eight chains, the top
two in ``core_clk`` and one in ``fabric_clk``, and no chain mixes clocks. Every
chain reaches its own top-level ports on the west edge. The scan ports stand
in the RTL with outputs tied low until the chains are stitched in the layout.
In ``test_mode`` each partition hands its SRAMs to the BIST port with chip
enable low, so that scan capture never writes them. The memories are tested by
BIST, not by scan.

The chains are stitched after global placement. The scan flip-flops of each
clock are grouped by the clock gate that clocks them, with the free flip-flops
as one group. Each group is ordered along a serpentine of 10 um stripes, west
to east and back, the groups follow each other by the serpentine position of
their centres, and the order is cut into chains of equal length. A shift path
between two branches of the clock tree sees their skew as hold time, and
chains stitched by location alone, which crossed between branches every few
flip-flops, took 6,812 hold buffers at the partition's clock tree in run 21,
against 3,265 grouped (run 26). The first flip-flop of a chain takes
``scan_in[i]`` behind its port buffer, every next one the QN of the one
before, and the last QN drives ``scan_out[i]`` in place of the RTL's constant.
A partition has 11,142 scan flip-flops in chains of 1,392 and 1,393 (run 37), and the
flow writes the order of every chain to ``scan_chains.txt`` in its build
folder. The synchronizers' flip-flops are not scan flip-flops, so no chain
ends on a synchronizer's first stage. The flow times ``scan_en`` and
``test_mode`` free in its repair, so the shift paths get hold buffers, while
sign-off holds them by case analysis in each mode.

The memory BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1
w0, up r0) over all five SRAMs of a partition in parallel, started by the
``BIST`` command while the partition is stopped and holds no message. It
reports each SRAM's result in status word 8 and leaves every word zero, so
every association is invalid afterwards.

RTL freeze
----------

The RTL is frozen at commit 9c008be. Its last change resets the formatter's
framing and outcome bits and loads them only with a beat, which the
four-state reset simulation called for. After the freeze an RTL change needs
a reason from a report, a review or a failing test, and the reason is given
with the change. The changes since the freeze are these.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 02f9481
     - The key derivation core's held key follows the key input while the
       core is idle, instead of loading in the launch cycle alone. It holds
       the same value whenever it is read, since the outer block is pending
       only inside ``busy``.
     - Sign-off of run 13: setup missed by 113 ps at SS on 248 paths from
       the hash core's ``busy`` through ``ready`` and the launch condition to
       the 512 enables of the held key.
   * - 7a828ba
     - The parsers keep only the upper five bits of ``ptp_off``,
       ``need_len`` and the descriptor queue's PTP offset, whose low bits are
       always ``2'b10``, and the formatter wires ``field_ge[15]``, which is
       always 1. The hardware is unchanged.
     - Sign-off's rtl check of run 12: synthesis had replaced these
       registers by constants, while the check starts unreset registers at
       0, so 11 of them had no partner and left 603 registers unproved.
   * - 8883a58
     - The parsers' ``in_ready``, the formatters' ``out_valid`` and the
       configuration block's ``sts_rvalid`` and ``sts_rdata`` are gated with
       the partition's reset input.
     - A directed test at the ports: in the first cycle of a partition's
       reset these registers still showed their values from before it, so
       input beats were taken and then discarded and output beats were
       presented.
   * - f65acc7
     - Each hash core has a result slot for each stream, claimed at the
       grant, and the dispatcher grants a message only to a core whose slot
       of that stream is unclaimed. The assembler no longer waits for a free
       slot before the ICV capture and the outer block.
     - A directed test at the ports: with ``txo_ready`` held low and both
       inputs full, transmit results filled the single slot of both cores
       and receive verification on that port stopped, and likewise with
       ``rxo_ready`` held low.
   * - c88f0b1
     - The distribution applies ``START`` and ``STOP`` to its key phase and
       run copies from a registered copy of the beat, at the edge at which
       the partitions act on it. ``STATUS.tx_old_phase`` is set from the
       switch or ``START`` for 13 edges, and the status copy of the key
       phase follows the partitions six edges after they change.
     - Directed tests at the ports: a ``START`` whose beat reached the
       partitions one cycle before the switch left ``STATUS.key_phase``
       inverted, and a read about eight cycles after a switch showed the
       new phase with ``tx_old_phase`` clear while a transmit frame of the
       old phase was still arriving.
   * - a272945
     - Each stream has a parking register in the dispatcher. A message may
       be granted to a free core whose slot of its stream still holds a
       result while that register is empty, and the result moves there. A
       core's ICV capture waits while the receive parking register holds an
       unfinished result of that core.
     - A measurement at the ports on the top's testbench: with one stream
       loaded alone a port completed a two-block message every 107 to 109
       cycles, because a core waited for its slot's release before the next
       message of that stream.
