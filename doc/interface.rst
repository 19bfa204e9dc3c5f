Interface
=========

This manual gives what is seen at the ports and registers of ``pae_top`` and of
its partition ``pae_port``. Behaviour inside the partitions is in the
specification. Every rule stated here is one that the testbench checks.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 850 MHz (1.176 ns) in functional mode, 100 MHz in shift mode
   * - ``fabric_clk``
     - in
     - 425 MHz (2.352 ns), asynchronous to ``core_clk``; 100 MHz in shift mode
   * - ``core_rst_n``
     - in
     - asynchronous, active low, resets the ``core_clk`` domain
   * - ``fabric_rst_n``
     - in
     - asynchronous, active low, resets the ``fabric_clk`` domain
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - test mode, 0 in functional mode
   * - ``scan_in[66:0]``
     - in
     - scan chain inputs: chains 0 to 63 are the partitions' (chain 8N+k is
       chain k of ``u_portN``), 64 and 65 the top's ``core_clk`` chains and 66
       its ``fabric_clk`` chain
   * - ``scan_out[66:0]``
     - out
     - scan chain outputs, numbered as ``scan_in``

Each reset must be held low for at least its minimum length, 16 ``core_clk``
cycles for ``core_rst_n`` and 8 ``fabric_clk`` cycles for ``fabric_rst_n``.
Either reset may be asserted at any time, alone or with the other. Each is
synchronized by two stages in its own domain, so the top's logic enters and
leaves reset two edges of its clock after the pin changes, and the partitions
three ``core_clk`` edges after ``core_rst_n`` changes, since their reset also
passes the spine register. What each reset clears is given under `Resets`_.

Message streams
---------------

Each port N (0 to 7) has four streams with the prefixes ``pN_txi_`` (transmit
in, from the timestamping logic), ``pN_txo_`` (transmit out, to the MAC),
``pN_rxi_`` (receive in, from the MAC) and ``pN_rxo_`` (receive out). All are
synchronous to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - direction (in stream, out stream)
     - description
   * - ``valid``
     - 1
     - in, out
     - beat is present
   * - ``ready``
     - 1
     - out, in
     - beat is taken on a cycle with ``valid`` and ``ready`` high
   * - ``data``
     - 128
     - in, out
     - 16 bytes, the first byte of the frame in ``data[127:120]``
   * - ``sop``
     - 1
     - in, out
     - first beat of a frame
   * - ``eop``
     - 1
     - in, out
     - last beat of a frame
   * - ``empty``
     - 4
     - in, out
     - on the ``eop`` beat, the number of unused bytes at the low end of
       ``data``; 0 on other beats
   * - ``txo_status``, ``rxo_verdict``
     - 4
     - out
     - outcome of the frame (`Outcomes`_), constant on every beat of the frame

A stream carries Ethernet frames from the destination address to the end of
the payload, without the frame check sequence. An output stream holds
``valid``, ``data``, ``sop``, ``eop``, ``empty`` and the outcome stable while
``ready`` is low. An input's ``ready`` does not depend on its ``valid`` in the
same cycle, and an output's ``valid`` does not depend on its ``ready`` in the
same cycle.

Frames leave each output stream in the order in which they arrived on its
input stream. Transmit and receive are independent, so a receive frame may
overtake a transmit frame that arrived earlier. Frames of at most 512 bytes
(32 beats) are accepted whole. A frame that reaches a 33rd beat without
``eop`` is dropped and never appears at the output. Its beats are taken and
discarded up to its ``eop``, or up to a beat with ``sop``, which starts a new
frame. A beat without ``sop`` outside a frame is
taken and discarded, and is not counted. A beat with ``sop`` inside a frame
ends the earlier frame, which is dropped, and starts a new one. Each dropped
frame counts once in ``frames_dropped``.

The inputs take no beat while the partition is in reset and from the end of
a core reset until the ``START`` command (`Commands`_). They stop taking new
frames at a frame boundary after ``STOP``. The outputs raise no ``valid`` while
the core domain is in reset.

Message format
~~~~~~~~~~~~~~

A frame is PTP if it is one of the following, with up to two VLAN tags
(EtherType 0x8100 or 0x88A8) after the source address:

* EtherType 0x88F7, with the PTP message following.
* EtherType 0x0800, IPv4 with version 4, any header length from 20 to 60
  bytes, protocol 17, no fragmentation (MF clear and offset 0), and UDP
  destination port 319 or 320.
* EtherType 0x86DD, IPv6 with next header 17 (no extension headers) and UDP
  destination port 319 or 320. The IPv6 version field is not checked.

The PTP message must have ``versionPTP`` (low nibble of byte 1) equal to 2.
Its ``messageLength`` (bytes 2 and 3) must not exceed the bytes of the frame
from the PTP header on. The AUTHENTICATION TLV is the last TLV of the message,
as IEEE 1588-2019 requires, and the engine supports it in exactly one form,
found at ``messageLength`` - 30 from the start of the PTP header:

.. list-table::
   :header-rows: 1

   * - offset in the TLV
     - bytes
     - field
     - value
   * - 0
     - 2
     - ``tlvType``
     - 0x8009 (AUTHENTICATION)
   * - 2
     - 2
     - ``lengthField``
     - 26
   * - 4
     - 1
     - ``SPP``
     - security parameter pointer, the association number
   * - 5
     - 1
     - ``secParamIndicator``
     - bit 1 set (``sequenceNo`` present), bits 0 and 2 clear (no
       ``disclosedKey``, no ``RES``), bits 7 to 3 free
   * - 6
     - 4
     - ``keyID``
     - key identifier
   * - 10
     - 4
     - ``sequenceNo``
     - sequence number
   * - 14
     - 16
     - ``ICV``
     - HMAC-SHA256 of the hashed bytes, truncated to its first 16 bytes

The hashed bytes are the PTP message from its first byte up to, not
including, the ICV, with the eight bytes of ``correctionField`` (bytes 8 to 15
of the header) taken as zero. Bytes of the frame after ``messageLength`` (such
as Ethernet padding) are carried through and not hashed.

Outcomes
~~~~~~~~

The checks are made in the order of the table, and the first that fails gives
the outcome. A transmit frame is changed only when its outcome is ``PASS``. A
receive frame is never changed.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - condition
   * - 0
     - ``PASS``
     - transmit: the frame was tagged. Receive: the ICV matched and the
       sequence number was accepted
   * - 1
     - ``NOT_PTP``
     - the frame is not PTP as defined above, or is too short to hold the
       headers that identify it, which end with the EtherType 0x88F7 or the
       UDP destination port
   * - 2
     - ``MALFORMED``
     - the frame ends before byte 4 of the PTP header, or ``versionPTP`` is
       not 2, or ``messageLength`` exceeds the frame
   * - 3
     - ``NO_AUTH``
     - ``messageLength`` is under 64, or ``tlvType`` at ``messageLength`` - 30
       is not 0x8009 and there is no ``tlvType`` 0x8009 with ``lengthField``
       22 at ``messageLength`` - 26
   * - 4
     - ``NO_SEQ``
     - ``tlvType`` 0x8009 with ``lengthField`` 22 at ``messageLength`` - 26,
       and ``tlvType`` at ``messageLength`` - 30 is not 0x8009
   * - 5
     - ``BAD_TLV``
     - ``lengthField`` is not 26, or ``secParamIndicator`` bit 0 or 2 is set,
       or bit 1 is clear
   * - 6
     - ``UNKNOWN_SA``
     - ``SPP`` is 128 or more, or the association is not valid, or it is of
       the other direction
   * - 7
     - ``UNKNOWN_KEY``
     - transmit: the key reference selected by the key phase is not valid.
       Receive: ``keyID`` is 65,536 or more, or matches no valid key reference
   * - 8
     - ``ICV_FAIL``
     - receive only: the ICV does not match
   * - 9
     - ``REPLAY``
     - receive only: the sequence number is a duplicate or older than the
       window

A transmit frame with ``PASS`` leaves with three fields written: ``keyID``
(the 16-bit key ID of the selected reference, zero-extended), ``sequenceNo``
(the association's next transmit sequence number) and the ICV computed over
the frame with those two fields in place. For UDP the checksum is updated by
incremental update (RFC 1624) over the 24 changed bytes. An IPv4 checksum of
zero stays zero. A computed checksum of 0x0000 is sent as 0xFFFF. The IPv4
header checksum does not cover these fields and is not changed.

PTP time
--------

``ptp_time_sec[47:0]`` and ``ptp_time_nsec[29:0]`` carry the local PTP time,
synchronous to ``core_clk``. The time is compared with the armed switch time
in every cycle, so it need not advance in steps of one cycle.

The key switch
~~~~~~~~~~~~~~

Let cycle 0 be the first cycle in which the time bus carries a time at or
past the armed switch time (seconds compared first, then nanoseconds). The
key phase of every partition changes at the clock edge that ends cycle 3. A
first beat (``txi_sop``) taken in cycle 4 or later uses the new phase, and one
taken in cycle 3 or earlier the old. This happens on the same cycle at all
eight ports. The switch fires once and disarms itself. The switch time is
armed by the ``ARM`` command and cleared by ``DISARM`` or a core reset.

AHB-Lite
--------

The register block is an AHB-Lite slave on ``fabric_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - transfer type; NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - must be 2 (32 bits)
   * - ``ahb_hwdata[31:0]``
     - in
     - write data
   * - ``ahb_hready``
     - in
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - this slave's transfer ends
   * - ``ahb_hresp``
     - out
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata[31:0]``
     - out
     - read data

Every OKAY transfer ends with no wait state. An ERROR response takes the
usual two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high.
A transfer ends with ERROR and has no effect in these cases:

* ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0, or the address is
  not in the register map.
* A write to ``CMD``, ``CMD_DATA*``, ``KEY*`` or ``SWITCH_*`` while
  ``STATUS.cmd_busy`` is set. This keeps the data of a command stable while the
  core domain reads it.
* Any access to ``CMD``, ``RDATA_LO`` or ``RDATA_HI`` while the core domain is
  in reset, as the register block sees it (``STATUS.core_reset``).

Writes to ``ID``, ``STATUS`` and ``RDATA_*`` end OKAY and change nothing, and
``CMD`` reads as zero.

The register block sees ``fabric_rst_n`` through two synchronizer stages, so
its reset begins and ends two ``fabric_clk`` edges after the pin changes.
While it is in reset the slave drives ``ahb_hreadyout`` high and ``ahb_hresp``
low, takes no address phase and returns zero read data, so a transfer in that
time has no effect. The first address phase that is served is the one in the
first cycle after the block leaves reset, which is the third ``fabric_clk``
cycle after the pin rises.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - R
     - 0x5041_4501
     - identification
   * - 0x004
     - ``STATUS``
     - R
     - see fields
     - [0] ``core_reset``: the core domain is in reset. [1] ``cmd_busy``: a
       command is in progress. [2] ``cmd_error``: the last command was
       aborted by a core reset. [3] ``key_phase``. [4] ``tx_old_phase``:
       some partition holds a transmit frame whose first beat was taken under
       the other key phase and which is not yet dispatched, or the key phase
       has just changed (`Key phase and first beats`_). [5] ``armed``: a key
       switch is armed, or has fired and ``key_phase`` does not show it yet.
       [6] ``running``: the streams take frames (after ``START``, before
       ``STOP`` or a core reset)
   * - 0x008
     - ``CMD``
     - W
     - none
     - [3:0] ``op``, [15:8] ``ports`` (bit N selects ``u_portN``), [23:16]
       ``addr``. A write starts the command
   * - 0x010
     - ``CMD_DATA0_LO``
     - RW
     - not reset
     - bits 31:0 of the first data word
   * - 0x014
     - ``CMD_DATA0_HI``
     - RW
     - not reset
     - bits 63:32 of the first data word
   * - 0x018
     - ``CMD_DATA1_LO``
     - RW
     - not reset
     - bits 31:0 of the second data word
   * - 0x01C
     - ``CMD_DATA1_HI``
     - RW
     - not reset
     - bits 63:32 of the second data word
   * - 0x020
     - ``RDATA_LO``
     - R
     - 0
     - bits 31:0 of the result of the last read command
   * - 0x024
     - ``RDATA_HI``
     - R
     - 0
     - bits 63:32 of that result
   * - 0x030
     - ``SWITCH_NSEC``
     - RW
     - not reset
     - [29:0] nanoseconds of the switch time
   * - 0x034
     - ``SWITCH_SEC_LO``
     - RW
     - not reset
     - bits 31:0 of the seconds of the switch time
   * - 0x038
     - ``SWITCH_SEC_HI``
     - RW
     - not reset
     - [15:0] bits 47:32 of the seconds
   * - 0x040 to 0x07C
     - ``KEY0`` to ``KEY15``
     - RW
     - not reset
     - the 64-byte key block, first byte in ``KEY0[31:24]``. A key shorter
       than 64 bytes is written followed by zero bytes

Unused bits read as zero. Registers marked "not reset" hold data that crosses
to the core domain, so a fabric reset leaves them as they were.

Commands
~~~~~~~~

A write to ``CMD`` sets ``STATUS.cmd_busy`` in the same cycle, and it stays set
until the command has taken effect in every selected partition (for a read,
until ``RDATA`` holds the result). Commands run one at a time. Software polls
``STATUS`` before the next command. ``STATUS.cmd_error`` is cleared by the
next write to ``CMD`` and by a fabric reset. ``RDATA`` changes only when a read
command ends. A second ``ARM`` replaces the armed time, and an ``ARM`` or
``DISARM`` that reaches the scheduler in the cycle in which the switch would
fire cancels that switch.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - action
   * - 1
     - ``KEY_WRITE``
     - derive the inner and outer midstates of the key in ``KEY0`` to
       ``KEY15`` and write both to key slot ``addr[5:0]`` of the selected
       partitions, in one cycle
   * - 2
     - ``SA_WRITE``
     - write ``CMD_DATA0`` to association ``addr[6:0]`` of the selected
       partitions. Sequence state is not touched
   * - 3
     - ``SA_RESET``
     - write ``CMD_DATA0`` to association ``addr[6:0]`` and ``CMD_DATA1`` to
       its sequence state, as one step after every receive message already
       dispatched has its verdict (`Ordering`_)
   * - 4
     - ``READ_SA``
     - read association ``addr[6:0]`` into ``RDATA``
   * - 5
     - ``READ_SEQ``
     - read the sequence state of association ``addr[6:0]`` into ``RDATA``
   * - 6
     - ``READ_STAT``
     - read status word ``addr[3:0]`` (`Status words`_) into ``RDATA``
   * - 7
     - ``START``
     - all partitions: set the key phase to ``CMD_DATA0[0]`` and start taking
       frames
   * - 8
     - ``STOP``
     - all partitions: stop taking frames at the next frame boundary
   * - 9
     - ``BIST``
     - run the memory BIST in the selected partitions if they are stopped
       and hold no message, else refuse it (status word 8). BIST takes
       2,561 ``core_clk`` cycles, and the command ends when every selected
       partition has finished
   * - 10
     - ``ARM``
     - arm a key switch at the time in ``SWITCH_*``
   * - 11
     - ``DISARM``
     - clear an armed key switch

Reads take the lowest selected port, and return zero when no port is
selected. Other op values end at once with no effect.

Status words
~~~~~~~~~~~~

Counters are 32 bits, wrap, and are cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - addr
     - contents
   * - 0
     - ``tx_frames``: frames sent on ``txo``
   * - 1
     - ``tx_tagged``: transmit frames with ``PASS``
   * - 2
     - ``rx_frames``: frames sent on ``rxo``
   * - 3
     - ``rx_passed``: receive frames with ``PASS``
   * - 4
     - ``rx_icv_fail``: receive frames with ``ICV_FAIL``
   * - 5
     - ``rx_replay``: receive frames with ``REPLAY``
   * - 6
     - ``frames_dropped``: frames dropped on either input (`Message streams`_)
   * - 7
     - ``errors``: frames of either stream with an outcome from ``MALFORMED``
       to ``UNKNOWN_KEY``
   * - 8
     - BIST: [0] done, [1] refused, [6:2] fail per SRAM (inner midstate,
       outer midstate, association table, replay window, message buffer)
   * - 9
     - [0] running, [1] key phase, [2] ``tx_old_phase``

Memory words
------------

Association
~~~~~~~~~~~

One 64-bit word per association (``u_sa_table``), written by ``SA_WRITE`` and
``SA_RESET``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - reference 0 key ID
   * - 21:16
     - reference 0 key slot
   * - 23
     - reference 0 valid
   * - 39:24
     - reference 1 key ID
   * - 45:40
     - reference 1 key slot
   * - 47
     - reference 1 valid
   * - 62
     - direction: 1 transmit, 0 receive
   * - 63
     - association valid

Other bits are written as given and have no effect. A reference that is not
valid matches no key ID, and a transmit message whose key phase selects it
gets ``UNKNOWN_KEY``. A receive message uses the valid reference whose key ID
equals ``keyID``, reference 0 if both do. A transmit message uses reference 0
in key phase 0 and reference 1 in key phase 1.

Sequence state
~~~~~~~~~~~~~~

One 64-bit word per association (``u_replay``), written only by ``SA_RESET``.

.. list-table::
   :header-rows: 1

   * - direction
     - bits
     - field
   * - transmit
     - 31:0
     - next sequence number, taken by the next ``PASS`` message and then
       incremented modulo 2^32
   * - transmit
     - 63:32
     - kept as written
   * - receive
     - 31:0
     - highest accepted sequence number ``h``
   * - receive
     - 62:32
     - window: bit 32 + i set when ``h`` - 1 - i was accepted (i from 0 to 30)
   * - receive
     - 63
     - started: a number has been accepted since the state was written

A receive number ``s`` is judged by ``d`` = (``s`` - ``h``) modulo 2^32, only
after its ICV matched:

* With ``started`` clear, ``s`` is accepted: ``h`` becomes ``s``, the window
  is cleared and ``started`` set.
* ``d`` = 0 is a duplicate.
* 1 <= ``d`` < 2^31 is newer: ``s`` is accepted, the window shifts up by
  ``d`` with the old ``h`` entering at bit 32 + ``d`` - 1, and ``h`` becomes
  ``s``.
* Otherwise ``a`` = (``h`` - ``s``) modulo 2^32. ``s`` is accepted if ``a`` <= 31
  and window bit 32 + ``a`` - 1 is clear, which then is set. Else it is a
  replay.

A message that is not accepted leaves the word unchanged.

Ordering
--------

These are the outcomes where requests meet on one resource.

Message buffer
  Parser writes of both streams, assembler reads and formatter reads share
  the single-port message buffer. The order among them is free. Each
  requester is served within four cycles of asking, so no stream loses
  throughput at the rated load.

Association table and sequence state
  Dispatch lookups (with the transmit number's increment), verdicts and
  configuration writes share one arbiter. A verdict's read, check and
  write-back hold both tables until the write-back, and nothing is bypassed.
  An ``SA_WRITE`` takes effect between two table accesses, so a message
  dispatched before it uses the old word and one dispatched after it the new.
  ``SA_RESET`` stops receive dispatch, waits until every receive message
  already dispatched has written its verdict, then writes both words in one
  cycle and lets dispatch resume. A message in flight therefore never
  updates sequence state written by ``SA_RESET``.

Key slots
  ``KEY_WRITE`` writes the inner and outer midstates of a slot in the same
  cycle, and a message copies both midstates into its hash core in one cycle
  when it is dispatched. A message dispatched before the write uses the old
  key, one dispatched after it the new, and no ICV mixes two keys. A slot
  rewritten while a message that uses it is in flight does not change that
  message's outcome.

Key phase and first beats
  A transmit message uses the key phase in effect in the cycle its first
  beat is taken (`The key switch`_). It looks up its key reference when it is
  dispatched. Software must not rewrite the reference of the retired phase,
  or the key slot it names, while ``STATUS.tx_old_phase`` is set. When it is
  clear, every transmit message of the old phase has its key ID and
  midstates.

  ``STATUS`` shows the pair consistently. When a switch or a ``START`` writes
  the partitions' phase, ``tx_old_phase`` is set from the ``core_clk`` cycle
  before the write until at least 12 cycles after it, and ``key_phase``
  follows the partitions 6 cycles after the write. A read therefore never
  shows the new phase with ``tx_old_phase`` clear while a message of the old
  phase is pending. ``armed`` stays set until the new phase is shown, so a
  read with ``armed`` and ``tx_old_phase`` clear shows the phase in use. A
  read may show the old phase with ``tx_old_phase`` set for a few cycles
  before the new phase appears.

``START`` and the key switch
  When a ``START`` reaches the partitions in the same cycle as a switch, the
  phase becomes ``CMD_DATA0[0]`` and the switch is lost. ``STATUS.key_phase``
  follows the partitions in every order of the two, and a ``START`` ends only
  once it shows the new phase.

AHB-Lite during resets
  See `AHB-Lite`_. Status bits that come from the core domain pass two
  ``fabric_clk`` synchronizer stages, so they follow core events a few cycles
  late.

Resets
------

A core reset alone clears every ``core_clk`` register: messages held in the
partitions are lost, including a frame partly sent on an output, the key
phase becomes 0, the streams stop until ``START``, an armed switch is cleared,
and the counters are cleared. SRAM contents are kept, so software must check
or write the tables before ``START``. In the register block a command in
progress ends with ``STATUS.cmd_error`` set, and the core-side registers answer
ERROR until ``STATUS.core_reset`` clears.

A fabric reset alone clears the register block's control state, aborts the
handshake of a command at both ends, and leaves the data registers. A command
that the core domain has already taken runs to completion there, and its read
result is discarded. Traffic, key phase and an armed switch are not affected.

Partition interface
-------------------

``pae_port`` has the parameter ``HASH_CORES`` (1 to 3) and these ports.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - clock
   * - ``core_rst_n``
     - in
     - synchronous, active low, from the spine register
   * - ``scan_en``, ``test_mode``
     - in
     - as at the top
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - the partition's eight scan chains
   * - ``txi_*``, ``txo_*``, ``rxi_*``, ``rxo_*``
     - 
     - the port's streams, as at the top without the ``pN_`` prefix
   * - ``cfg_valid``
     - in
     - a configuration beat for this partition
   * - ``cfg_cmd[3:0]``
     - in
     - command, numbered as the top's ``op`` (1 to 9)
   * - ``cfg_index[2:0]``
     - in
     - beat number within the command
   * - ``cfg_addr[7:0]``
     - in
     - slot, association or status word
   * - ``cfg_data[63:0]``
     - in
     - data of the beat
   * - ``cfg_switch``
     - in
     - key switch pulse, one cycle, toggles the key phase at the end of that
       cycle
   * - ``sts_busy``
     - out
     - a command is in progress
   * - ``sts_rvalid``
     - out
     - one-cycle pulse with read data
   * - ``sts_rdata[63:0]``
     - out
     - read data, zero when ``sts_rvalid`` is low
   * - ``sts_tx_old``
     - out
     - a transmit frame of the other key phase is arriving or awaits dispatch

A command is sent as consecutive beats with ``cfg_index`` counting from 0:
eight for ``KEY_WRITE`` (inner midstate words 0 to 3, then outer 0 to 3, most
significant word first, with H0 in bits 255:224 so that word 0 holds H0 and
H1), two for ``SA_RESET`` (association word, then sequence
word) and one for the others. ``START`` carries the key phase in
``cfg_data[0]``. A beat with index 0 starts a new command. The
partition registers the configuration pins and takes a beat in every cycle,
so it never stalls the bus, and a beat acts one cycle after it reaches the
pins. It raises ``sts_busy`` in the cycle after the last beat and holds it
until the command has taken effect, for at least two cycles and until BIST
ends. A read's ``sts_rvalid`` comes in the last cycle of ``sts_busy`` or in the
cycle after it. The top sends a partition no new command while its
``sts_busy`` is set, and waits for ``sts_rvalid`` before it ends a read. A
refused ``BIST`` sets status word 8 bit 1 with bit 0 clear, and every ``BIST``
command clears status word 8 first.
