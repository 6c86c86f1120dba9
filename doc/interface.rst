Fanlight-FCRX interface
=======================

The block has two MAC receive ports on ``clk_mac``, one fabric stream on
``clk_core``, a register port on ``clk_reg`` and a scan port. This document
gives what is seen at these ports and in the registers. The internal
structure and the derivation of its sizes are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_mac``
     - in
     - 1
     -
     - MAC clock, 106.25 MHz, shared by both MAC ports
   * - ``rst_mac_n``
     - in
     - 1
     - async
     - MAC reset, active low, for both ports
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 50 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``mac0_valid``
     - in
     - 1
     - mac
     - a beat is present
   * - ``mac0_data``
     - in
     - 64
     - mac
     - one frame word, byte 0 in bits 63:56
   * - ``mac0_keep``
     - in
     - 8
     - mac
     - byte valids, bit 7 flags byte 0
   * - ``mac0_sof``
     - in
     - 3
     - mac
     - SOF code, nonzero on the first beat of a frame
   * - ``mac0_eof``
     - in
     - 3
     - mac
     - EOF code, nonzero on the last beat of a frame
   * - ``mac0_crc_ok``
     - in
     - 1
     - mac
     - CRC good, valid with the EOF beat
   * - ``mac1_*``
     - in
     -
     - mac
     - port 1, as port 0
   * - ``fab_valid``
     - out
     - 1
     - core
     - a beat is offered
   * - ``fab_ready``
     - in
     - 1
     - core
     - the fabric takes the beat
   * - ``fab_data``
     - out
     - 128
     - core
     - two frame words, the earlier one in bits 127:64
   * - ``fab_keep``
     - out
     - 16
     - core
     - byte valids, bit 15 flags ``fab_data[127:120]``
   * - ``fab_first``
     - out
     - 1
     - core
     - first beat of a frame
   * - ``fab_last``
     - out
     - 1
     - core
     - last beat of a frame
   * - ``fab_queue``
     - out
     - 4
     - core
     - core queue 0 to ``QUEUES`` - 1, or 15 for the exception queue
   * - ``fab_marker``
     - out
     - 1
     - core
     - the beat is a drain marker
   * - ``fab_error``
     - out
     - 3
     - core
     - reason code (`Error codes`_)
   * - ``reg_req``
     - in
     - 1
     - reg
     - access request
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - reg
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``reg_ack`` is high
   * - ``reg_error``
     - out
     - 1
     - reg
     - access refused, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - shift
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - shift
     - opens the clock gates and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - chain outputs

All ports are timed to the rising edge of their clock. The port budgets are
those of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget (max, min 0 ns)
   * - ``mac0_*``, ``mac1_*``
     - ``clk_mac``
     - 4.2 ns input delay
   * - ``fab_*`` outputs, ``fab_ready``
     - ``clk_core``
     - 4.35 ns output and input delay
   * - ``reg_*``
     - ``clk_reg``
     - 8 ns input and output delay
   * - ``scan_*`` and all ports in shift mode
     - shift clock (40 ns)
     - 10 ns input and output delay

Inputs are driven by an ``sg13g2_buf_2`` and each output carries 20 fF.

MAC receive ports
-----------------

The MAC ports have no ready signal. A beat is taken at each ``clk_mac``
edge at which ``macN_valid`` is high, and the block must accept or drop it
there.

* A frame starts with a beat whose ``macN_sof`` is nonzero and ends with a
  beat whose ``macN_eof`` is nonzero. The codes themselves are not
  interpreted.
* A frame is its 24-byte header and its payload, 3 to 267 words. The MAC
  has removed the delimiters and the CRC.
* Only the EOF word may be partial, with ``macN_keep`` 8'hF0 (4 bytes) or
  8'hFF. The block reads ``macN_keep`` on the EOF word only and counts the
  other words as 8 bytes.
* ``macN_crc_ok`` is read on the EOF beat. A frame that ends with it low is
  sent to the exception queue with reason 1.
* At line rate the MAC leaves at least four idle cycles between frames. The
  block also handles frames with no gap, including an SOF in the cycle
  after an EOF. A one-word frame, or a frame cut by an SOF, needs one more
  core cycle for its abort beat. A port takes that cycle only while its CDC
  FIFO holds no second word, and otherwise drops the frame that starts with
  the SOF word and counts it in ``EV_DROP_SOF``. Which of the two outcomes a
  frame gets depends on the phase of the two clocks.

Inside a frame ``macN_valid`` may be low for at most 15 consecutive cycles
(141 ns). This is the longest gap allowed. When 16 consecutive edges sample
``macN_valid`` low while a frame is open (150.6 ns, the idle time-out), the
frame is aborted. A MAC that loses an EOF and then falls silent would
otherwise leave the frame open at the head of its queue and block that queue.

A beat that is taken crosses into the core clock through the port's FIFO.
The parser reads it at the third ``clk_core`` edge after the ``clk_mac``
edge that took it, or at the fourth when the first synchronizer stage goes
metastable, which simulation never shows. The window from the taking edge
to the read is therefore more than 2 and at most 4 core cycles (17.4 ns to
34.8 ns, and 15.0 ns to 30.0 ns in the 133 MHz grade), which is less than 4 MAC
cycles. A MAC reset loses the beats that
are in this window when it falls (`Resets`_).

Frames that break the rules are handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - SOF while a frame is open
     - the open frame is aborted, and the new frame starts, or is dropped at
       SOF when another word waits behind the SOF word
   * - idle time-out inside a frame
     - the frame is aborted, beats are discarded until the next SOF
   * - EOF before the third word (also SOF and EOF on one beat)
     - the frame is aborted and does not allocate an entry. A frame with
       SOF and EOF on one beat is dropped at SOF instead when another word
       waits behind it
   * - beat without SOF while no frame is open
     - discarded, not counted
   * - more than 267 words
     - not checked. Up to 511 words (the 12-bit byte length) the frame is
       stored and sent if its ring has room, and aborted on ring overflow
       otherwise. Beyond 511 words the length wraps and the frame is sent
       short, so the MAC must not deliver one

An aborted frame produces no fabric beat. It is counted in
``EV_ABORT_OPEN``, or in ``EV_ABORT_RING`` when its ring filled, and
again in ``EV_TX_ABORTED`` when it leaves its list.

Admission
~~~~~~~~~

A frame is admitted at its SOF only if its port's ring has a free slot and
has not overflowed since its retire pointer last moved, its header queue has
a free entry, and fewer than seven of the port's frames wait for their
link. Otherwise the whole frame is dropped and counted in
``EV_DROP_SOF``, or in ``EV_PARK_DROP`` while a park list holds a frame of
that port. At line rate no frame is dropped at SOF unless a parked frame
holds the ring past its deadline (`Drain acknowledge deadline`_).

A dropped frame is counted there and nowhere else, whether it ends with its
EOF, an idle time-out, the next SOF or a MAC reset. The frame after it is
judged at its own SOF.

The lookup takes one header every two core cycles. One port cannot offer
headers and abort records faster than that, even with no gap between its
frames. While the other port and the firmware commands are idle, a port
therefore never finds its header queue full.

Frame header
------------

The header is big-endian in the first three words.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Word
     - Bits
     - Field
   * - 0
     - 63:56, 55:32, 31:24, 23:0
     - R_CTL, D_ID, CS_CTL, S_ID
   * - 1
     - 63:56, 55:32, 31:24, 23:16, 15:0
     - TYPE, F_CTL, SEQ_ID, DF_CTL, SEQ_CNT
   * - 2
     - 63:48, 47:32, 31:0
     - OX_ID, RX_ID, PARAMETER

The exchange key is ``{S_ID, OX_ID}`` (40 bits). The steered list holds
TYPE 8'h08 (FCP) with one of these R_CTL values:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - R_CTL
     - Frame
   * - 8'h06
     - FCP_CMND, the only frame that allocates an entry
   * - 8'h01
     - FCP_DATA
   * - 8'h05
     - FCP_XFER_RDY
   * - 8'h07
     - FCP_RSP

Steering
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 30 22 10 10

   * - Frame
     - Entry
     - Linked to
     - ``fab_queue``
     - ``fab_error``
   * - steered
     - active, owner *q*
     - queue *q*
     - *q*
     - 0
   * - steered or not
     - migrating, installing or retiring
     - park list of its slot
     - after the splice
     - after the splice
   * - FCP_CMND
     - none, free way in the set
     - least-loaded queue *q*, entry created
     - *q*
     - 0
   * - FCP_CMND
     - none, set full
     - exception queue
     - 15
     - 4
   * - FCP_CMND, CRC error known at the lookup (header-only)
     - none
     - exception queue
     - 15
     - 1
   * - steered, not FCP_CMND
     - none
     - exception queue
     - 15
     - 3
   * - outside the steered list
     - active, owner *q*
     - queue *q*
     - 15
     - 2
   * - outside the steered list
     - none
     - exception queue
     - 15
     - 2

An FCP_CMND that created an entry and then ends with a CRC error, or is
aborted, gives the entry back with an automatic retire, and later frames of
its key miss. A frame keeps its place in the list it was linked to. A frame
tagged for the exception queue therefore never overtakes earlier frames of
its exchange. A CRC error changes only the tag (15 and reason 1). Parked frames
take the tag of the list that they are spliced into, and frames spliced into
the exception queue by a retire carry reason 5 unless a CRC error or an
unknown type gives them 1 or 2.

FCP_CMNDs that allocate are steered at the rate of other frames. With
header-only frames on both ports and no gap, the lookup takes one header
every two cycles whether the frames allocate or not, and the excess is
dropped at SOF. In some phases of the clocks the output stage then takes no
head for a cycle now and then, so the fabric sees one frame every 2.0 cycles
on average and at most every 2.02 cycles over a run, at both grades,
whatever the lists (also a core queue that ``fab_ready`` has let grow deep
before the overload) and with an automatic retire waiting. At line rate no
FCP_CMND is dropped.

Fabric stream
-------------

``fab_valid`` and ``fab_ready`` form a valid/ready handshake on
``clk_core``. A beat moves at an edge at which both are high.

* Once ``fab_valid`` is high it stays high, and the other outputs hold
  their values, until the beat moves.
* ``fab_valid`` does not depend on ``fab_ready`` in the same cycle, and
  ``fab_ready`` may be low for any number of cycles.
* A frame is sent whole. No beat of another frame or marker comes between
  its ``fab_first`` and ``fab_last`` beats, but ``fab_valid`` may be low
  between them.
* ``fab_queue`` and ``fab_error`` are the same on all beats of a frame,
  because a frame is only sent once it is complete.

The outputs other than ``fab_valid`` change only when a new beat is offered.
Between beats they keep the last beat, so they are defined in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outputs
     - While ``fab_valid`` is low
     - While ``rst_core_n`` is low
   * - ``fab_data``, ``fab_keep``, ``fab_first``, ``fab_last``,
       ``fab_queue``, ``fab_marker``, ``fab_error``
     - the last beat offered, or 0 when no beat has been offered since the
       core reset
     - 0

Beat format
~~~~~~~~~~~

Beat *i* of a frame carries words 2\ *i* and 2\ *i* + 1. The earlier word is
in ``fab_data[127:64]`` with ``fab_keep[15:8]``, and byte 0 of the frame is
``fab_data[127:120]``. The first beat therefore carries header words 0 and
1. Every beat but the last has ``fab_keep`` 16'hFFFF. The last beat has
16'hF000, 16'hFF00, 16'hFFF0 or 16'hFFFF (4, 8, 12 or 16 bytes), and the
bytes that are not kept are zero. A header-only frame takes 2 beats and a
267-word frame 134.

Drain marker
~~~~~~~~~~~~

A drain marker is a frame of one beat.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Value
   * - ``fab_marker``
     - 1 (0 on data beats)
   * - ``fab_first``, ``fab_last``
     - 1
   * - ``fab_queue``
     - the queue that the exchange leaves (old owner)
   * - ``fab_keep``
     - 16'hFFFF
   * - ``fab_error``
     - 0
   * - ``fab_data[41:40]``
     - migration slot
   * - ``fab_data[39:0]``
     - exchange key, S_ID in bits 39:16 and OX_ID in bits 15:0
   * - other ``fab_data`` bits
     - 0

A marker follows the last beat of the frame that was the old owner's tail
when the migration was accepted, before any later frame of that queue.
When the queue was empty, the marker is the next item of that queue.
Several markers behind one frame leave in slot order, lowest first.
Install and retire use internal markers, which produce no beat.

Error codes
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Frame
   * - 0
     - ``REASON_NONE``
     - sent to a core queue, and markers
   * - 1
     - ``REASON_CRC``
     - ended with ``macN_crc_ok`` low
   * - 2
     - ``REASON_UNKNOWN``
     - R_CTL and TYPE pair outside the steered list
   * - 3
     - ``REASON_MISS``
     - no entry and not an FCP_CMND
   * - 4
     - ``REASON_FULL``
     - FCP_CMND that found its set full
   * - 5
     - ``REASON_RETIRED``
     - parked when its entry was retired

When several apply, the lowest code except 0 is given, with 5 ahead of 3
and 4. A frame with ``fab_queue`` 15 always has a code other than 0, and a
frame sent to a core queue has 0.

Register port
-------------

The register port uses a four-phase handshake on ``clk_reg``.

#. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``, and holds all four until it drops ``reg_req``.
#. The block raises ``reg_ack`` with ``reg_rdata`` and ``reg_error`` valid,
   and holds them until it sees ``reg_req`` low.
#. The host drops ``reg_req`` at the earliest in the cycle after it sees
   ``reg_ack``.
#. The block drops ``reg_ack`` at the first ``clk_reg`` edge that samples
   ``reg_req`` low, and ``reg_rdata`` and ``reg_error`` return to zero with
   it. The host may raise the next request in the cycle after
   it sees ``reg_ack`` low.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Output
     - While ``reg_ack`` is high
     - While ``reg_ack`` is low, ``rst_reg_n`` low included
   * - ``reg_rdata``
     - the value read, 0 for a refused read and for every write, command
       included
     - 0
   * - ``reg_error``
     - 1 when the access or command is refused
     - 0

Every access crosses into the core domain and back. When the core is out
of reset, a register read or write is answered within 16 ``clk_reg``
cycles. A command (``CMD_OP`` or ``DRAIN_ACK``) is answered when its
operation has finished in the core, within 64 cycles once the owner-table
sweep has ended. The outcome and ``reg_error`` are then known at the
acknowledge.

Register map
~~~~~~~~~~~~

``reg_addr`` is a word address. Every register that holds state, counters
included, is cleared by ``rst_core_n`` and keeps its value through
``rst_mac_n`` and ``rst_reg_n``. Bits not listed
read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 32'h4643_5258 ("FCRX")
   * - 0x001
     - ``STATUS``
     - RO
     - [0] ``sweep_busy``, [11:8] ``QUEUES``, [19:16] migration slots
       busy, [23:20] migration slots whose marker beat has left
   * - 0x002
     - ``SCRATCH``
     - RW
     - [31:0] free for firmware
   * - 0x010
     - ``CMD_SID``
     - RW
     - [23:0] S_ID of the command's exchange
   * - 0x011
     - ``CMD_OXID``
     - RW
     - [15:0] OX_ID of the command's exchange
   * - 0x012
     - ``CMD_ARG``
     - RW
     - [3:0] owner or target queue
   * - 0x013
     - ``CMD_OP``
     - WO
     - [2:0] operation (`Commands`_)
   * - 0x014
     - ``CMD_RESULT``
     - RO
     - result of the last ``CMD_OP`` command. A drain acknowledge leaves it
       unchanged.
   * - 0x018
     - ``DRAIN_ACK``
     - WO
     - [1:0] migration slot
   * - 0x100 + *n*
     - ``COUNTER`` *n*
     - RO
     - event counter *n*, *n* = 0 to 23 (`Counters`_)
   * - 0x140 + *q*
     - ``QUEUE_FRAMES`` *q*
     - RO
     - frames sent to core queue *q*, *q* = 0 to ``QUEUES`` - 1
   * - 0x14F
     - ``QUEUE_FRAMES`` 15
     - RO
     - frames sent to the exception queue

A write to a read-only register or a read of a write-only one gives
``reg_error`` and changes nothing. An address not in the table, including
0x118 to 0x13F and ``QUEUE_FRAMES`` of queues that do not exist, gives
``reg_error`` and read data 0. A ``STATUS`` bit 20 + *s* is set exactly when
a drain acknowledge of slot *s* would be accepted.

.. list-table:: ``CMD_RESULT``
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 0
     - hit, the key had an entry when the command looked it up
   * - 1
     - refused
   * - 3:2
     - way
   * - 5:4
     - migration slot, valid when the state is not active
   * - 7:6
     - state, 0 active, 1 migrating, 2 installing, 3 retiring
   * - 11:8
     - owner
   * - 15:12
     - target, valid when the state is not active
   * - 25:16
     - pending count, valid when the state is not active

``CMD_RESULT`` shows the entry as it stands after the command. A refused
command shows the entry as it was found, with the other fields 0 when the
key has no entry. An install or migrate whose ``CMD_ARG`` is not a core queue
is refused without a lookup, and ``CMD_RESULT`` then reads 2.

Commands
~~~~~~~~

Firmware writes ``CMD_SID``, ``CMD_OXID`` and ``CMD_ARG`` first, then
``CMD_OP``. Commands that arrive during the owner-table sweep wait for its
end.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Op
     - Name
     - Accepted
     - Refused with ``reg_error``
   * - 1
     - install
     - the key has no entry. The entry is created as installing with a
       free way and a migration slot, and frames of the key park until the
       internal marker behind the exception queue's tail reaches its head.
       The park list then joins queue ``CMD_ARG``
     - the key has an entry, the set is full, all slots are busy, or
       ``CMD_ARG`` is not a core queue
   * - 2
     - migrate
     - the entry is active. It becomes migrating with target ``CMD_ARG``,
       a marker is placed behind the old owner's tail and frames park until
       the drain acknowledge. ``CMD_ARG`` may be the current owner, which
       drains the exchange and splices its frames back into the same queue
     - no entry, the entry is not active, all slots are busy, or
       ``CMD_ARG`` is not a core queue
   * - 3
     - retire
     - the entry is active. It becomes retiring, frames already queued go to
       the owner, later frames park and join the exception queue when the
       internal marker reaches the owner's head, and the entry is removed
     - no entry, the entry is not active, or all slots are busy
   * - 4
     - read entry
     - always, ``CMD_RESULT`` shows the entry
     - never
   * - 0, 5 to 7
     -
     - never
     - always, ``CMD_RESULT`` is unchanged

Writing a slot number to ``DRAIN_ACK`` acknowledges the drain of a
migration. It is accepted only when the slot holds a migration whose marker
beat has left the block, and only once. The parked frames then join the
new owner's queue, the entry becomes active with the new owner and the slot
is free, all before ``reg_ack``. Any other acknowledge is refused with
``reg_error`` and counted in ``EV_ACK_REFUSED``.

Counters
--------

Each counter is 32 bits wide, wraps, and is not cleared by a read. Each
counts at most one event per core cycle, from one source.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - *n*
     - Event
     - Counts
   * - 0, 1
     - ``EV_RX_FRAME0``, ``1``
     - frames admitted at SOF on port 0, port 1
   * - 2, 3
     - ``EV_DROP_SOF0``, ``1``
     - frames dropped at SOF for want of a FIFO cycle, or of a ring slot
       or header entry while no park list holds a frame of the port
   * - 4, 5
     - ``EV_ABORT_RING0``, ``1``
     - frames aborted after admission because their ring filled
   * - 6, 7
     - ``EV_ABORT_OPEN0``, ``1``
     - frames aborted while open (SOF before EOF, idle time-out, EOF before
       the third word, MAC reset before the parser has read the EOF)
   * - 8, 9
     - ``EV_CRC_ERROR0``, ``1``
     - admitted frames that ended with ``macN_crc_ok`` low and were not
       aborted
   * - 10, 11
     - ``EV_PARK_DROP0``, ``1``
     - frames dropped at SOF for want of a ring slot or header entry while
       a park list holds a frame of the port
   * - 12
     - ``EV_UNKNOWN``
     - lookups of frames outside the steered list
   * - 13
     - ``EV_MISS``
     - frame lookups without an entry that do not allocate, other than a
       full set (also frames outside the steered list), and FCP_CMNDs with
       a CRC error known at the lookup, whether or not their set is full
   * - 14
     - ``EV_SET_FULL``
     - FCP_CMNDs that could allocate and found their set full
   * - 15
     - ``EV_ALLOCATE``
     - entries created by an FCP_CMND (installs are not counted)
   * - 16
     - ``EV_RETIRE``
     - retires accepted, from firmware or automatic
   * - 17
     - ``EV_TX_FRAME``
     - frames sent, to any queue
   * - 18
     - ``EV_TX_EXCEPTION``
     - frames sent to the exception queue
   * - 19
     - ``EV_TX_MARKER``
     - marker beats sent
   * - 20
     - ``EV_TX_ABORTED``
     - aborted frames removed from their list without a beat
   * - 21
     - ``EV_ACK_REFUSED``
     - drain acknowledges refused
   * - 22
     - ``EV_MIGRATE``
     - migrate commands accepted
   * - 23
     - ``EV_SPLICE``
     - park lists spliced (acknowledged migrations, installs, retires)

A frame is counted as sent when its last beat moves, in ``EV_TX_FRAME`` and
in ``QUEUE_FRAMES`` of its queue. Once the block is empty, with *p* for
each port:

* Offered frames equal ``EV_RX_FRAMEp`` + ``EV_DROP_SOFp`` +
  ``EV_PARK_DROPp``, apart from frames whose SOF came while the port was
  discarding after a reset, and frames whose SOF the parser had not read
  when ``rst_mac_n`` fell (`Resets`_).
* ``EV_RX_FRAME0`` + ``EV_RX_FRAME1`` equals ``EV_TX_FRAME`` +
  ``EV_TX_ABORTED``.
* Every frame counted in ``EV_TX_ABORTED`` was counted at its abort in
  ``EV_ABORT_RING`` or ``EV_ABORT_OPEN``, and in both when a frame cut by
  ring overflow is then also cut at the MAC side.
* The ``QUEUE_FRAMES`` registers add up to ``EV_TX_FRAME``, and
  ``QUEUE_FRAMES`` 15 equals ``EV_TX_EXCEPTION``.

Drain acknowledge deadline
--------------------------

A parked frame holds its ring's retire pointer until it has been spliced
and read out. Each ring has 256 slots of 32 bytes, and the port loses its
first frame when it needs the 257th slot, counted from the first slot of the
first frame parked on that port, before the reader has released that slot.
At line rate this gives:

* Full-size frames take 67 slots each, one frame every 271 MAC cycles, so
  256 slots last 256 x 271 / 67 = 1,035 MAC cycles or 9.7 us.
* Header-only frames take one slot every 7 MAC cycles, so 256 slots last
  256 x 7 = 1,792 MAC cycles or 16.9 us, about 17 us.

The parked frame's first slot is released when the reader has read it, so
the acknowledge must come earlier by the longest time that takes. A
deadline binds firmware, so it is derived from bounds and rounded down to
the 0.1 us below. The terms are:

* The word that needs slot 257 is taken 1,033 MAC cycles (9,722.4 ns)
  after the parked SOF with full-size frames (see below), and 1,792 MAC
  cycles (16,865.9 ns) with header-only frames.
* The ring decides on that word at the fourth core edge after the MAC edge
  that writes it into the port's FIFO at the earliest: two synchronizer
  edges for the FIFO's write pointer, one for the parser's beat register
  and one for the ring. A retire step at the third edge still counts, and
  that edge comes more than 2 core cycles after the word is taken. Only
  these 2 cycles are credited, although the runs saw the ring decide 52 to
  64 ns after the word.
* The longest release is up to 20 ns for the register clock edge that takes
  the write request, then 15 core cycles of crossing, splice, read of the
  first slot and retire (the 14 of the shortest release below and one
  metastable synchronizer stage), and the fabric stream's two frames: the
  one it is sending and one more that is waiting, but no more, because both
  ports together complete two full-size frames in 293 core cycles and the
  output needs 268 of them. That is 2 x 134 = 268 cycles with full-size
  frames and 2 x 2 = 4 with header-only frames.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 26 12 10

   * - Core clock
     - Frames
     - Slot 257 needed after
     - Longest release
     - Exact
     - Deadline
   * - 8.695 ns
     - full-size
     - 9,722.4 + 17.4 = 9,739.7 ns
     - 20 + 283 x 8.695 = 2,480.7 ns
     - 7,259.1 ns
     - 7.2 us
   * - 7.5 ns
     - full-size
     - 9,722.4 + 15.0 = 9,737.4 ns
     - 20 + 283 x 7.5 = 2,142.5 ns
     - 7,594.9 ns
     - 7.5 us
   * - 8.695 ns
     - header-only
     - 16,865.9 + 17.4 = 16,883.3 ns
     - 20 + 19 x 8.695 = 185.2 ns
     - 16,698.1 ns
     - 16.6 us
   * - 7.5 ns
     - header-only
     - 16,865.9 + 15.0 = 16,880.9 ns
     - 20 + 19 x 7.5 = 162.5 ns
     - 16,718.4 ns
     - 16.7 us

Releases 1.5 and earlier gave 7.3 us at 115 MHz (from 9.7 - 2.4 us, both
rounded), 7.6 us in the 133 MHz grade and 16.7 us header-only in both
grades. With the exact terms an acknowledge at 7.3 us can release the 257th
slot up to 41 ns late, one at 7.6 us in the grade up to 5 ns late and one at
16.7 us header-only at 115 MHz up to 2 ns late, so these three were rounded
the wrong way. The grade's header-only deadline holds. No run lost a frame
at any of them (run r15), because the crossing took longer than the 2
cycles credited and the longest release is rare.

A loss is certain once even the shortest release comes after the ring
needs its 257th slot. The terms are:

* With full-size frames the 257th slot is the 56th slot of the third frame
  after the parked one. Its first word is taken 3 x 271 + 220 = 1,033 MAC
  cycles (9.72 us) after the parked SOF. With header-only frames it is the
  SOF of the 256th frame after the parked one, taken 1,792 MAC cycles
  (16.86 us) after it.
* That word reaches the ring at most 9 core cycles later. The port's FIFO
  crossing and the parser take up to 8 (52 to 64 ns were measured), and a
  metastable synchronizer stage adds one.
* The shortest release is 14 core cycles from the register clock edge that
  takes the acknowledge's write request: two synchronizer edges, three to
  the splice, six until the reader has read the parked frame's first slot,
  and three until the retire pointer moves. A busy fabric stream, the wait
  for the register edge (up to 20 ns) and a metastable stage only add to
  it.

.. list-table::
   :header-rows: 1
   :widths: 14 16 26 20 24

   * - Core clock
     - Frames
     - Slot 257 needed by
     - Shortest release
     - Loss certain from
   * - 8.695 ns
     - full-size
     - 9.72 + 0.08 = 9.80 us
     - 0.12 us
     - 9.68, so 9.7 us
   * - 7.5 ns
     - full-size
     - 9.72 + 0.07 = 9.79 us
     - 0.11 us
     - 9.68, so 9.7 us
   * - 8.695 ns
     - header-only
     - 16.86 + 0.08 = 16.94 us
     - 0.12 us
     - 16.82, so 16.9 us
   * - 7.5 ns
     - header-only
     - 16.86 + 0.07 = 16.93 us
     - 0.11 us
     - 16.83, so 16.9 us

The certain-loss delay is rounded up to the next 0.1 us, the other way from
the deadline. Each grade therefore has three ranges for the acknowledge,
counted from the first parked SOF:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Grade
     - Frames
     - No loss up to
     - Outcome free
     - Loss certain from
   * - 115 MHz
     - full-size
     - 7.2 us
     - 7.2 to 9.7 us
     - 9.7 us
   * - 115 MHz
     - header-only
     - 16.6 us
     - 16.6 to 16.9 us
     - 16.9 us
   * - 133 MHz
     - full-size
     - 7.5 us
     - 7.5 to 9.7 us
     - 9.7 us
   * - 133 MHz
     - header-only
     - 16.7 us
     - 16.7 to 16.9 us
     - 16.9 us

Between the deadline and the certain-loss delay the outcome depends on what
the fabric stream is sending when the acknowledge arrives, and frames may be
lost or not. Either way the delivered frames keep their order and the
counters account for every frame (`Counters`_). The certain-loss delay
assumes line-rate traffic on the parked port; slower traffic fills the ring
later. Run r15 found the first loss inside these ranges at seeds 1 to 6:
at 7.6 to 7.9 us at 115 MHz and at 9.7 us at 133 MHz with full-size frames,
and at 16.8 us in both grades with header-only frames.

A frame that finds the ring full after its admission is aborted and counted
in ``EV_ABORT_RING``, and it gives back all but one of its slots. The ring
then admits no frame until its retire pointer moves, and every SOF that
arrives meanwhile is dropped whole and counted in ``EV_PARK_DROP``.
Header-only frames fill the ring one slot at a time and are lost as park
drops only.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - While it is low
     - First cycle after it ends
   * - ``rst_mac_n``
     - MAC beats are discarded, and so are the beats taken before the reset
       that the parser has not read. A frame whose SOF the parser has read
       and whose EOF it has not is aborted and counted in
       ``EV_ABORT_OPEN``, even when the MAC has already sent the EOF. A
       frame whose SOF the parser has not read is lost, and no counter
       counts it. The fabric and the register port carry on
     - beats sampled at the first two ``clk_mac`` edges after the release
       are discarded, while the reset synchronizer releases. A frame is
       received only if its SOF is sampled at the third edge or later. A
       frame whose SOF was discarded is not counted, and its later beats
       are discarded
   * - ``rst_core_n``
     - ``fab_valid`` is low, MAC beats are discarded, frames held in the
       block are lost and counters are cleared. A register access waits
       without ``reg_ack``. An access that has already been answered keeps
       ``reg_ack`` until ``reg_req`` falls, and is not carried out again
     - a register access waits until the register side has seen the core
       out of reset (at most 8 ``clk_reg`` cycles after ``rst_core_n``
       rises) and is then answered, during
       the sweep with ``STATUS`` bit 0 set. A command waits for the end of
       the sweep (512 cycles). MAC beats are discarded
       until the first SOF sampled after ``sweep_busy`` has fallen and
       crossed to ``clk_mac``
   * - ``rst_reg_n``
     - ``reg_ack``, ``reg_rdata`` and ``reg_error`` are low. An access that
       the core has not started is dropped. One that the core has started is
       finished there (a command with its result in ``CMD_RESULT``) and its
       answer is dropped
     - a request raised in the first cycle stays high, as the handshake
       requires. It starts once the register side has seen the core out of
       reset and idle, a few ``clk_reg`` cycles after the release, and is
       answered normally

A MAC reset is a link reset, and the frames in flight on the link are lost
with it. Only a frame whose SOF word was in the window of `MAC receive
ports`_ when ``rst_mac_n`` fell is lost without a count.

An access whose answer has not reached the register side when
``rst_core_n`` falls is carried out again after the core reset. A read then
returns the value after the reset, and a command finds the owner table
cleared. The minimum reset lengths are given in the specification.

Requests that meet
------------------

Order is kept within one exchange, from its allocation or install to its
retire. Frames of a key that missed before an FCP_CMND created its entry
belong to no exchange, and they may leave after frames of the new one. An
install keeps order with such frames through its internal marker. Frames
of a retired exchange may also leave after frames of a new exchange of the
key (see the retire case below).

The cases below can meet on one entry, list, bank or register. Where the
outcome depends on which request comes first, both orders are allowed and
the testbench must accept either.

Install and header lookup on one entry in one lookup pair
   The lookup pair orders them. If the install comes first, the header sees
   the new entry through the pair forwarding and its frame parks. It joins
   the new owner's queue after all frames of that key that missed
   earlier. If the header comes first, it misses and joins the exception
   queue (reason 3), or, as an FCP_CMND, creates the entry, after which the
   install is refused with hit 1. The order is free.

Two FCP_CMNDs of one set in one pair
   The second sees the first's entry. With two or more free ways the first
   takes the lowest free way and the second the next one. With one free way
   the second goes to the exception queue with reason 4. If both carry the
   same key, the second hits the entry created by the first. Both may be
   given the same queue, because the queue loads lag by up to three cycles.

Migrate command against frames of that exchange in flight
   Frames looked up before the command go to the old owner, and frames
   looked up after it park, whether or not they have finished arriving. The
   marker follows the last of the old owner's frames, even if its EOF is
   still to come. Whether a frame whose lookup meets the command in one pair
   goes before or after it is free, but the frame order on the stream is
   kept either way.

Drain acknowledge against a grant of the new owner's queue
   The splice links the park list behind the queue's tail in the cycle in
   which the queue's head is granted. The granted frame leaves, and the
   queue's other frames and the spliced frames follow in order.

Drain acknowledge against a parked frame being linked
   If the frame's lookup comes first, it is linked to the park list, which
   the splice then moves whole. If the splice comes first, the frame sees
   the active entry and goes straight to the new owner, behind the spliced
   frames. Link requests are applied in lookup order, so both outcomes keep
   the exchange's order.

Retire against queued frames
   Frames queued for the owner before the retire are sent to the owner.
   Frames looked up after it park and are sent to the exception queue with
   reason 5, after the owner's frames. The splice puts them on the
   exception list ahead of any later miss of the key (reason 3). A later
   FCP_CMND of the key creates a new entry, starts a new exchange on a core
   queue and is sent on its own, so its order against the parked frames is
   free. It leaves first when an earlier frame that is still open holds the
   exception list's head.

Statistics read against its increment
   The read takes the counter's value before the edge at which it is
   sampled. An increment at that edge is not in the value read and shows in
   the next read. No increment is lost.

Install and an FCP_CMND of another key on the last free way of one set
   The lookup pair orders them. The first takes the way, and the second
   finds the set full: the install is refused with ``reg_error``, or the
   FCP_CMND goes to the exception queue with reason 4. The order is free.

Both frame writers on one bank
   The writer with more words queued writes first, port 0 on a tie, and the
   other's word waits in its write queue for a later cycle. Nothing is lost,
   and the ports see no difference.

Frames of one exchange on both ports
   They are ordered by lookup, and which port's header is looked up first
   when both wait is free.

MAC reset against beats in the port's FIFO
   A beat that the parser has not read when ``rst_mac_n`` falls is lost, and
   its frame is aborted or lost as `Resets`_ gives. Whether the parser reads
   a beat before the reset depends on the phase of the clocks, within the
   window given under `MAC receive ports`_.

Access in the first cycle after a reset ends
   See `Resets`_.

Install or retire while ``fab_ready`` is low
   The block takes list heads into its output stage whatever ``fab_ready``
   is, and an internal marker needs no beat. An install or retire whose
   internal marker lands on an empty list therefore splices at once, as it
   does with ``fab_ready`` high. Later frames of the key then go to the new
   owner's queue after an install. After a retire they miss, or allocate
   as an FCP_CMND. Only while the output stage is full does the internal
   marker wait for the fabric, and frames of the key park meanwhile. The
   exchange's order is kept either way.

Second command on a moving entry
   Migrate, install or retire of an entry that is migrating, installing or
   retiring is refused. An automatic retire waits until the entry is active
   and a slot is free. A firmware command issued meanwhile may go first.

Automatic retires while every migration slot is busy
   Up to four automatic retires wait in the block. While they and the
   FCP_CMNDs still arriving fill that room, header lookups wait, and frames
   may be dropped at SOF and counted. Firmware commands are still answered
   within the bound of `Register port`_, and the retires complete as slots
   become free.

Retire command against a queued automatic retire of the key
   The command's retire splice cancels the automatic retire, which then
   changes nothing. A later FCP_CMND of the key creates a new entry that
   keeps its owner.

Automatic retire taken as a retire splice of another key ends
   Both retires are carried out. A retire splice cancels only automatic
   retires of its own key.

The last three cases hold for the retire ECO database of release 1.2. The
databases of releases 1.0 and 1.1 can stop in the first case until
``rst_core_n`` falls, and in the other two can retire a new exchange of the
key or leave the entry of a failed FCP_CMND active.

Scan
----

In functional mode ``test_mode`` and ``scan_en`` are 0. In shift mode all
three clock ports carry the 25 MHz shift clock, ``test_mode`` is 1 and
``scan_en`` is 1 while shifting. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 5 hold ``clk_core`` flops, chain 6 ``clk_mac``
flops and chain 7 ``clk_reg`` flops. The RTL drives ``scan_out`` low, since
the chains are stitched after placement.
