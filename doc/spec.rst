Fanlight-FCRX specification
===========================

Fanlight-FCRX receives frames from two 8GFC MACs, classifies each frame by
its Fibre Channel header, finds the processor core that owns the frame's
exchange and passes the frame to the on-chip fabric on one 128-bit stream.
Every frame is tagged for one of ``QUEUES`` core queues (8 in this design) or
for the exception queue. The block is one flat level, ``fcrx``, in IHP SG13G2
at 115 MHz, with nine SRAM macros. Its measured size is given under
`Size`_, and its RTL is frozen (see `RTL freeze`_).

The block keeps three rules at all times:

* Frames of one exchange leave in the order in which they arrived, also
  while the exchange moves from one core to another.
* No frame is lost or sent twice, and each frame that the block drops is
  counted.
* Frames with a CRC error, or with an R_CTL and TYPE pair outside the
  steered list, go to the exception queue.

Ports, registers, data formats, error codes, counters and the outcome of
requests that meet on one resource are given in the interface document. This
document covers how the block is built and why its sizes are what they are.

Data flow
---------

Each MAC port writes its words into a CDC FIFO in the MAC clock domain. On the
core side, the port's parser takes one word per cycle and splits the frame.
Data words go to the port's frame writer, which stores them in the port's
ring of the frame store. The header fields go through a four-entry header
queue to the exchange lookup.

The lookup hashes S_ID and OX_ID to a set of the owner table, compares the
four ways, and issues one link request per frame in lookup order. The reorder
buffer appends each frame to a list: a core queue, the exception queue or one
of four park lists. The scheduler takes complete heads of the core and
exception lists in round robin, reads each frame back out of the frame store
and sends it to the fabric.

Firmware reaches the owner table only through the lookup. Each change to an
entry thus passes the same loop as the headers do.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 50 12

   * - Unit (module)
     - Contents
     - Clocks
   * - ``fcrx_rx_port`` (two), with ``fcrx_cdc_fifo`` and ``fcrx_hdr_parser``
     - 8-entry CDC FIFO, open-frame tracking and idle time-out, header
       parser and classifier, admission at SOF, 4-entry header queue
     - mac, core
   * - ``fcrx_xlookup``, with ``fcrx_migrate``
     - lookup arbiter, hash, owner-table loop with pair forwarding,
       allocation by queue load, four migration slots and their splices
     - core
   * - ``fcrx_rob``, with ``fcrx_sched``
     - rings, frame writers, bank arbitration, descriptor RAM, lists,
       link queue, scheduler, frame-store reader with 16 staging words,
       output register and skid buffer
     - core
   * - ``fcrx_regs``
     - register handshake, register map, statistics counters
     - reg, core
   * - wrappers
     - ``fcrx_sram_512x64``, ``fcrx_sram_512x32``, ``fcrx_clock_gate``,
       ``fcrx_sync``, ``fcrx_reset_sync``
     -

Receive ports
-------------

CDC FIFO
~~~~~~~~

A MAC beat is written into its FIFO entry at the same ``clk_mac`` edge that
samples it. There is no input register in front of the FIFO, because an
extra MAC stage would push the steering latency past 9 cycles in some
phases of the two clocks. The pointers are Gray-coded and cross through
two-flop synchronizers.

The core side pops the FIFO in every cycle in which it is not empty, but for
the one-cycle holds described below. This bounds the occupancy:

* A word written at MAC edge *w* is sampled by the first synchronizer stage
  at the first core edge after *w*, or one edge later if that stage goes
  metastable. The second stage takes one more edge and the pop one more.
  The word has therefore left the FIFO at most 4 core cycles (34.8 ns) after
  *w*.
* At most 4 MAC edges (9.41 ns apart) fall in 34.8 ns, and the FIFO holds
  no more than 4 words.
* The depth must be a power of two for the Gray pointers, and 4 entries
  would leave no margin at all. The FIFO therefore has 8 entries.

The MAC side has no full flag, since a full flag would take 7 to 8 MAC
cycles to come back across the crossing. An assertion checks the occupancy
bound in all simulations. The pop does not wait for a bank of the frame
store, because each frame writer queues up to eight words (see `Frame store
and reorder buffer`_).

Two cases need a beat of their own and hold a word in the FIFO for one
cycle. An SOF inside an open frame waits while the abort of the open frame
goes out, and the word after a one-word frame waits for that frame's abort
beat. The core clock is only 8% faster than the MAC clock, so a run of such
frames with no gap between them would overrun the FIFO. The parser
therefore holds a word only while the FIFO shows no second word behind it.
Otherwise it pops the SOF word at once. A cut frame still gets its abort
beat in that cycle, and the new frame is dropped whole and counted in
``EV_DROP_SOF``. A one-word frame is dropped at its SOF in the same way
instead of being admitted and aborted. With this rule the parser never sees
more than two words, and the bound above holds. At line rate the MAC leaves
idle cycles between frames, so these drops occur only on frames that follow
each other with no gap.

Parser and admission
~~~~~~~~~~~~~~~~~~~~

The parser extracts R_CTL, D_ID, S_ID, TYPE, F_CTL, SEQ_ID, OX_ID and RX_ID
from the first three words and checks the R_CTL and TYPE pair against the
steered list. A frame is admitted when its SOF word is popped, and only if
the port's ring has a free slot, its header queue has a free entry and fewer
than seven of the port's admitted frames still wait for their link. The slot
and the entry are reserved at that moment. Otherwise the whole frame is
dropped and counted. A lookup backlog thus never stalls the valid-only MAC
port.

A frame that is cut before its third word still gets a header record,
marked as outside the steered list, so that its ring slot is linked and
released in order. Such a record does not allocate an entry. It is looked
up as a frame outside the steered list, with a key taken from the words it
holds, and is counted in ``EV_UNKNOWN``, and in ``EV_MISS`` when that key
finds no entry. The lookup reads
the header entries directly, and a header can issue in the cycle after its
last word is popped.

The header record carries the frame's first two words (one fabric beat)
with it. The first beat of a frame that finds its queue empty can then be
sent without a frame-store read.

Header queue depth
~~~~~~~~~~~~~~~~~~

The depth of 4 comes from the overload case, in which both ports send
header-only frames with no gap. Each port then offers a header every 3 MAC
cycles (3.25 core cycles), and the two ports share the lookup's 0.5 slots
per cycle. Each port then gets a turn about every 4 cycles. To keep the
lookup busy, a port must hold a complete header at each of its turns.

* An entry freed at a turn is filled again after the next SOF (up to 3.25
  cycles), the two remaining header words (2.2 cycles), a possible
  synchronizer miss (1 cycle) and the header entry register (1 cycle), so
  after about 7.5 cycles.
* Turns come 4 cycles apart on average, but two turns can be only 3 cycles
  apart, because a lookup may take either slot of a pair. Two turns can
  therefore pass in 7 cycles while a freed entry is still filling.
* With 4 entries, three turns (at least 10 cycles) pass before an entry is
  needed again, which covers the 7.5 cycles.

At line rate a port offers one header every 7.6 core cycles, and a header
waits at most for one lookup of the other port and one operation (4
cycles). No more than two entries are then in use and nothing is dropped.
Under overload the queue bounds a port's waiting headers to 4, and the
excess is dropped at SOF.

Memories
--------

All nine macros are single-port kit SRAMs behind the wrappers. Every read is
registered at the edge after the read, with no logic in front of the flop,
and these flops are placed along the macro's pin edge. The BIST ports are
tied off and ``A_DLY`` is tied high.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 42

   * - Memory
     - Macro
     - Count
     - Organisation
   * - owner table
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - one macro per way, 512 sets x 4 ways = 2,048 exchanges
   * - frame store
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - banks 0 to 3, 512 slots of 32 bytes, one slot is one address across
       the four banks (16 KB)
   * - descriptors and links
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - one descriptor per slot, used by the frame that starts there

.. list-table:: Owner-table entry (one 64-bit word per way, bit 63 unused)
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Bits
     - Use
   * - tag
     - 62:23
     - exchange key, S_ID in the upper 24 bits and OX_ID in the lower 16
   * - valid
     - 22
     - entry in use
   * - state
     - 21:20
     - 0 active, 1 migrating, 2 installing, 3 retiring
   * - owner
     - 19:16
     - current queue (15 for the exception queue while installing)
   * - target
     - 15:12
     - queue after the splice (15 while retiring)
   * - mslot
     - 11:10
     - migration slot while the state is not active
   * - pending
     - 9:0
     - frames parked since the migration started

.. list-table:: Descriptor word
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Bits
     - Use
   * - spare
     - 31:30
     - written as zero
   * - aborted
     - 29
     - the frame was aborted and leaves without a beat
   * - complete
     - 28
     - the frame has ended
   * - length
     - 27:16
     - frame length in bytes
   * - reason
     - 15:13
     - reason code of the frame (interface document, Error codes)
   * - next
     - 12:4
     - first slot of the next frame in the list
   * - markers
     - 3:0
     - migration slots whose drain markers follow this frame

Completion writes use the bit masks and leave ``next`` and ``markers``
untouched.

The kit's SRAM views are characterized at 1.08 V and 125 C, 1.20 V and 25 C,
and 1.32 V and -55 C. The last one stands for our fast corner at -40 C.
Timing figures that rest on these views are estimates until the routed
design has been extracted.

Lookup pipeline and owner-table loop
------------------------------------

A header must see every earlier update of its own entry. The single-port
macros cannot read and write at one edge, and a read cannot issue in a cycle
that carries a write. Lookups therefore issue in pairs. A pair reads at edges
*t* and *t* + 1 and writes at *t* + 2 and *t* + 3, and the next pair reads at
*t* + 4. This gives one lookup every two cycles under load. A lookup that
finds the pipeline idle issues at once.

.. list-table:: One lookup
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Step
   * - *t*
     - the four ways of the set are read (address from the hash)
   * - *t* + 1
     - the four entries are registered
   * - *t* + 1 to *t* + 2
     - tag compare, hit select, free-way choice, migration check, new entry
       and link request, all in one cycle
   * - *t* + 2
     - the SRAM writes the new entry, the link request is registered

The second lookup of a pair read its set before the first one wrote. When
both address the same set, the first lookup's written entry replaces the
second one's registered copy of that way, and compare, free-way choice,
migration check and pending count all use it. Two FCP_CMNDs of one set can
therefore not take the same free way, and two parked frames of one
exchange raise the pending count by two. The next pair reads after both
writes and needs no forwarding. The forwarding register loads only in
cycles with a lookup in its last stage, so after reset it never holds the
owner table's unwritten contents, which the scan chain would show on a scan
output.

The set is an XOR fold of the 40-bit key ``{S_ID, OX_ID}``::

   set = key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27] ^ {5'b0, key[39:36]}

An FCP_CMND that misses takes the lowest-numbered invalid way and the
least-loaded core queue. The queue loads are the frame counts of the core
lists, reduced by a comparator tree registered after its groups of four
and again at its root. Ties go to the
lowest rank. Queue *q* has rank *q* XOR *r*, where *r* counts the
allocations since the core reset modulo 16. With all core lists empty and
allocations at least three cycles apart, the *n*-th allocation therefore
takes queue *n* mod 8. The chosen queue may be up to
three cycles old, which only affects balance. An FCP_CMND whose CRC error is
already known at its lookup (a header-only frame) does not allocate.

Operations (splices, firmware commands and automatic retires, in that order
of priority) go ahead of headers, but only one operation is in the pipeline
at a time. The two header queues take turns. A new migration, install or
retire takes the lowest-numbered free migration slot. The slots are flops
written at the write edge, so the second lookup of a pair already sees a
slot taken by the first. The pipeline model shows that the slots stay
consistent even without the one-operation rule.

Every FCP_CMND that allocates may end in an automatic retire, and the
reorder buffer queues up to four retire requests. The claims on that queue
are its requests and every allocating frame under way (in the lookup
pipeline, the link register or the link queue, open, or waiting for its
completion). Headers wait while the claims of the previous cycle, with the
header issued in it, reach three. One place thus stays free for the frame at
the head of the link queue, which never waits for the retire queue. The hold
is a register, so a claim that ends is seen one cycle late. Operations are
not held, because they drain the queue. Headers that wait fill their
queues, and frames that arrive meanwhile are dropped at SOF and counted.
The frozen and late-kit databases do not have this rule (see `RTL
freeze`_).

A header-only FCP_CMND is complete before its link reaches the reorder
buffer, so it is never open or pending, and its claim lasts four cycles, from
issue to the link register. At one header every two cycles the claims are
then 2 in every cycle, and allocating traffic keeps the interval of data
frames. The claims only grow at a header issue, and the hold stops the next
issue at 3, so they never exceed 3. A queued retire raises them by one and
holds header-only allocating traffic while it waits.

A lookup that changes nothing (a hit on an active entry, a miss, a refused
command) writes nothing, and nothing is forwarded from it. After a lone
lookup that reads at *t*, the next read may come at *t* + 1 or at *t* + 3,
since only *t* + 2 carries its write.

Ordering and migration
----------------------

Arrival order is lookup order, which for one port is the MAC's order. Every
looked-up item (frame, marker or splice) is linked into its list in lookup
order, whether or not the frame has finished arriving, and a frame's EOF
completes its descriptor later. The scheduler sends a list's head only when
it is complete and tags it from its final status. Frames of one exchange on
both ports, and firmware operations on that exchange, are thus kept in one
order without any comparison between the ports.

A frame whose lookup hits is linked into its exchange's list, the owner's
queue or the slot's park list, even when it will be sent to the exception
queue (unknown R_CTL or TYPE, CRC error). Only misses and FCP_CMNDs that find
a full set are linked into the exception list. A frame that allocated an
entry and then fails (CRC error or abort) releases the entry with an
automatic retire.

.. list-table:: Lists
   :header-rows: 1
   :widths: 20 20 60

   * - List
     - Number
     - Contents
   * - core queue *q*
     - *q* (0 to ``QUEUES`` - 1)
     - frames of exchanges owned by core *q*
   * - exception queue
     - 15
     - misses, full sets, and frames spliced in by a retire
   * - park list *s*
     - 16 + *s*
     - frames of the exchange that holds migration slot *s*

Migration
~~~~~~~~~

A migration command takes a free migration slot, sets the entry to
migrating with the target owner, and sets the slot's bit in the marker mask
of the old owner's tail descriptor. If the old owner's list is empty, the bit
is set in that list's own head mask. Frames of the exchange looked up from
then on are linked to the slot's park list, and the loop counts them in the
entry's pending count.

The scheduler sends one marker beat for each set bit after the frame that
carries it, lowest slot first, and marks the slot's marker as sent when the
fabric accepts the beat. Firmware acknowledges the drain by writing the slot
number. The acknowledge is accepted only for a migration slot whose marker
has left. The splice then takes a lookup slot, sets the entry active with the
new owner, and links the whole park list behind the new owner's tail with
one descriptor write. The migration slot is free again.

Install and retire
~~~~~~~~~~~~~~~~~~

Install and retire are migrations with the exception queue at one end. They
use the same slots and park lists, with an internal marker that produces no
fabric beat.

* Install of a key with no entry creates the entry as installing, with the
  exception queue as owner and the new core as target. It takes a slot and
  sets an internal marker bit on the exception list's tail, behind any
  earlier frames of that key that missed. When the marker reaches the head,
  the scheduler reports it to the migration unit, which splices the park
  list into the new owner's queue and sets the entry active.
* Retire sets the entry to retiring with the exception queue as target,
  takes a slot and sets an internal marker on the owner's tail. Frames
  already queued go to the owner. Frames looked up afterwards park. When the
  marker reaches the head, the park list is spliced into the exception list
  (its frames carry reason 5) and the entry is made invalid in the same
  lookup slot. Later misses of the key join the exception list behind the
  spliced frames. A later FCP_CMND of the key allocates on a core queue and
  is scheduled on its own, so it can leave before them while an earlier
  frame that is still open holds the exception list's head. It starts a new
  exchange on another queue, so each exchange keeps its order, and no core
  can see the order between two queues.

Between an internal marker's report and its splice, frames of the exchange
go on parking.

Migrate, install and retire commands on an entry that is not active are
refused (the outcome of every command is listed in the interface document).
A second migration of a moving exchange would take a second slot while the
entry can name only one, and its park lists would lose their order. An
automatic retire waits until its entry is active again and until a slot is
free. It is dropped when the entry has gone. A retire splice cancels every
automatic retire of its key, the one waiting in the lookup and those still
queued in the reorder buffer, in the cycle in which the splice ends, so that
none can retire a later allocation of the key. A queued retire that was
cancelled still takes one lookup, aimed at a set that cannot hold its key,
and changes nothing. A retire taken in the cycle in which a retire splice of
another key ends is kept. In the databases of releases 1.0 and 1.1 only the
retire waiting in the lookup is cancelled, and a retire taken in that cycle
is lost (see `RTL freeze`_).

Output stage and internal markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output stage is the output register, the skid buffer and the 16 staging
words. The scheduler takes list heads into it whatever ``fab_ready`` is, and
only the stage waits for the fabric. An internal marker has no beat, so it
is reported, and its install or retire spliced, as soon as it is taken from its
list's head. An install or retire on an empty list therefore completes with
``fab_ready`` low just as it does with ``fab_ready`` high.

Taking any head, an internal marker included, needs room in the stage. A
head is taken only while at most 14 staging words are in use and the
reader's two-entry job queue has a free entry. With the stage full and
``fab_ready`` low, an internal marker on an empty list waits until the
fabric takes beats again.

The reference model brought this rule out. A first model that held internal
markers while ``fab_ready`` was low disagreed with the block on two vector
files, and the model was corrected to take heads as the block does.

Frame store and reorder buffer
------------------------------

Each port owns a ring of 256 slots (port 0 slots 0 to 255, port 1 slots 256
to 511). A frame starts at the first word of a slot and its descriptor is the
descriptor of that slot. Word *k* (0 to 3) of slot *s* is stored in bank
(*k* + *s*) mod 4 at address *s*. Rotating the bank by slot spreads
header-only frames over all four banks, where a fixed mapping would load
banks 0 to 2 only.

The two frame writers have priority over the reader at the banks. Each
writer keeps its words in an eight-word write queue and writes at most one
word a cycle. The writer with more words queued chooses its bank first, and
port 0 does on a tie. With the bank rotated by slot the two writers do not
stay a bank apart, so a writer whose oldest word is blocked may write one of
its next two words into a free bank instead. A queue pops its oldest word
once it is written, and the word behind it in the same cycle if that one is
written too, unless both end a frame. A frame still ends only when its last
word leaves the queue in order.

The first writer always writes its oldest word when it holds two or more, so
the fuller queue never grows. The other can still pass it by a word when its
own oldest word is blocked, so the bound comes from a search and not from
this argument. An exhaustive search of the two writers (``make rate-bound``)
bounds both queues for every stream that the parsers can send, with or
without a word on each port in every cycle, so the bound holds whatever the
frame lengths, gaps and clock phases. It follows each queued word's bank, frame end and written flag, the
slot rotation, the frame states of both ports and every reader request of
two banks or fewer, from reset until no new state appears. The parsers never
send an SOF with its EOF, end a frame normally only on its third word or
later, and may cut a frame with an abort beat at any time, so no two frame
ends follow each other in a queue. Port 0's queue then holds at most four
words and port 1's at most five. With port 0 always first, the same search
overflows eight words 16 cycles after reset, as port 0 can take the bank of
port 1's oldest word again and again. ``make rate-proof`` proves the bound
on the RTL itself: by k-induction on the reorder buffer with a free reader
and free beats on both ports, in any cycle, no write queue holds more than
five words, and on release 1.7 it finds port 1's queue overflowing 22 cycles
after reset.

The reader looks at a window of eight words ahead and reads any of them
whose bank the writers leave free, into 16 staging words. At line rate, and
under overload on a list that has grown deep, the writers, whose queues then
hold two words most of the time, leave too few free banks for that. A writer
with two words or fewer queued therefore also keeps off the banks of the
reader's next two words.

The ring's retire pointer advances over slots that the reader has released.
A frame that fills its ring after admission is aborted. It keeps only its
first slot, which holds its descriptor, until it leaves its list without a
beat. The ring then admits no frame until its retire pointer moves, so that
the following SOFs are dropped whole instead of each being cut and keeping a
slot. A frame that is parked holds its ring's retire pointer until it is
spliced and read out. While a park list holds a frame of a port, drops at
SOF on that port are counted in a counter of their own. The time a ring
covers in this state is given in the interface document (Drain acknowledge
deadline). Releasing slots out of order would need a chain pointer per slot,
for which the descriptor RAM has neither the width nor the bandwidth.

Each list keeps its head, its tail, the tail's descriptor and a head marker
mask in flops. Appending a frame writes the old tail's descriptor with its
``next`` pointer. Completing a frame that is no longer the tail writes its
descriptor with the masks. The descriptor RAM takes an access in the cycle
that chooses it, and a read returns two cycles later, where the returned word
is used at once. Popping reads the next descriptor, except when the head is
also the tail. A list of three or more frames keeps the descriptor after its
head read ahead. A pop that uses it reads the item after the new head in the
same cycle, from the next pointer just read, and that read returns in time
for a pop two cycles later. A head whose descriptor arrives starts its
read-ahead in the same cycle. A pop decides whether it must read from the
list as it stands at the pop, so a read-ahead issued after the grant is not
repeated. A frame link onto a list of two items, and a splice onto a list of
one or two items, load the new second item's fields from flops instead, so
that a pop granted in the cycle of the link finds them. The head's and
second item's fields, and the flags of a completion that arrives while their
read is in flight, always describe their own item. A header-only frame costs
two descriptor accesses and a longer frame at most three. At the descriptor
RAM a pop's read goes first, then a completion, a link and a read-ahead. Link
requests wait in a three-entry queue, and the lookup issues a header only
while it holds one link or none. A lookup's link arrives three cycles after
its issue and no read issues two cycles after another, so at most two links
follow the one that the lookup saw, and a link that waits a cycle behind a
pop's read costs the lookup no slot. While a link or a completion waits,
the scheduler grants no pop of a list without a read-ahead, whose pop must
read the new head itself, so that neither waits behind a run of such pops. A
granted list is popped at the next edge and is not offered again in
between, so one busy list of any depth is popped every
two cycles.

Budgets at line rate
--------------------

Line rate is 64 bits per MAC cycle on each port with four idle MAC cycles
between frames. A header-only frame (3 words) then takes 7 MAC cycles and a
full-size frame (267 words) takes 271. One MAC cycle is 115 / 106.25 = 1.082
core cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 16 44 12

   * - Resource
     - Capacity per core cycle
     - Demand at line rate
     - Load
   * - lookup slots
     - 0.5
     - 2 ports x 1/7 x 106.25/115 = 0.264 (header-only frames)
     - 53%
   * - frame-store banks
     - 4 accesses
     - 2 ports x 267/271 x 106.25/115 x 2 (write and read) = 3.64
       (full-size frames)
     - 91%
   * - output beats
     - 1
     - 2 ports x 134/271 x 106.25/115 = 0.914 (full-size frames, 134
       beats each)
     - 91%
   * - descriptor RAM
     - 1 access
     - 0.264 x 2 = 0.53 (header-only frames), 2 x 1/8 x 106.25/115 x 3 =
       0.69 (4-word frames)
     - 69%
   * - CDC FIFO drain
     - 1 word
     - 106.25/115 = 0.924 per port
     - 92%

Under overload (header-only frames on both ports with no gap) the ports offer
2 x 1/3 x 106.25/115 = 0.616 headers per cycle. The excess over 0.5 is dropped
at SOF and counted, and the lookup takes one header every two cycles. The
lookup, the output (two beats per frame) and the descriptor RAM (two accesses
per frame) are then fully used, and the banks carry 3 of their 4 accesses
per cycle. In some phases of the clocks the output stage takes no head for a
cycle now and then, so the fabric sees one frame every 2.0 cycles on average
and at most every 2.02 cycles over a run, at both grades, whatever the
lists and with an automatic retire waiting. The lookup issues its headers in
pairs, and a list that a stalled fabric has let grow deep stays deep under
overload, so every pop then reads the descriptor RAM and the second link of a
pair often waits a cycle behind it, which the link queue absorbs. The
throughput run's case ``overload on a deep list`` holds the fabric for 100
cycles at two start phases on three kinds of list, and ``make rate-deep``
measures 49,000 cycles after a 3,000-cycle stall. With all frames on one list
from an idle start the fabric sees 2.000 at each of 24 start phases at both
clocks (``make rate-phases``). The overload run prints
``FIGURE frame_interval_cycles``, which must be 2.0 or less at the bench's
phase of the clocks. The same holds when every header is an FCP_CMND of a new
key, which allocates. The case ``alloc_overload`` of the bench patch in
``eco/alloc`` prints ``FIGURE alloc_frame_interval_cycles`` for it, and
``alloc_line`` sends such FCP_CMNDs at line rate, where none may be dropped.

Steering latency
----------------

Steering latency is counted on a header-only frame with the block otherwise
idle and ``fab_ready`` high. The count starts at the first core edge after
the MAC edge that samples the frame's last header beat, and ends at the core
edge at which the fabric accepts the frame's first beat. Each step below
takes one cycle, and no other stage is allowed on this path.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 0
     - first synchronizer stage samples the write pointer
   * - 1
     - second synchronizer stage
   * - 2
     - header entry register (the last header word is popped)
   * - 3
     - owner-table read
   * - 4
     - read register
   * - 5
     - compare and write-back, link request registered
   * - 6
     - linking into the empty core queue
   * - 7
     - output register
   * - 8
     - the fabric accepts the first beat

The count is 8 cycles, and 9 when the first synchronizer stage misses the
edge. The latency run sweeps the MAC phase over a whole core period in 64
steps or more and prints the largest count as ``FIGURE
steer_latency_cycles``, which must be 9 or less.

Departure under contention
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame longer than its header is complete only at its EOF word, so its
count starts at the first core edge after the MAC edge that samples the EOF
word. A frame of *w* words takes *b* = ceil(*w* / 2) beats. Its first beat
comes from the words held with its link and leaves at edge 8. The other
beats come from the frame-store reader. The second beat leaves at edge 13,
five registers later (fetch state, bank address, macro, read register and
output register), and the rest follow one per cycle, so the last beat leaves
at edge 11 + *b*. This holds for a header-only frame (*b* = 2) and for a
lone frame of five words or more. A frame of four words leaves at edge 7
or 8, depending on the phase of the clocks.

When two frames are complete at about the same time, the one granted first
keeps this timing. The other one's first beat leaves in the cycle after the
first frame's last beat, and its beats follow one per cycle. The order comes
from the lookup and from the completions:

* Two header-only frames whose SOFs are sampled at one MAC edge are granted
  in lookup order. The header queues take turns, so either port may be
  first.
* Two frames of equal length, six words or more, whose EOFs are sampled at
  one MAC edge, become complete one cycle apart, because the two pending
  completions are written port 0 first. Port 0's frame leaves first, unless
  both frames are in one list and port 1's frame was linked ahead of it.
  Port 1's frame then leaves first, at edge 9.

.. list-table:: First and last beat of each frame (*b* beats per frame)
   :header-rows: 1
   :widths: 34 16 25 25

   * - Frames
     - Count from
     - Leaves first
     - Leaves second
   * - one frame of five words or more
     - EOF word
     - 8 to 11 + *b*
     -
   * - two header-only frames, SOFs at one MAC edge
     - last header word
     - 8 to 13 (looked up first)
     - 14 to 15
   * - two frames of *w* >= 6 words, SOFs at one MAC edge, two queues
     - EOF word
     - 8 to 11 + *b* (port 0)
     - 12 + *b* to 11 + 2\ *b* (port 1)
   * - as above, one queue, port 0's frame linked first
     - EOF word
     - 8 to 11 + *b* (port 0)
     - 12 + *b* to 11 + 2\ *b* (port 1)
   * - as above, one queue, port 1's frame linked first
     - EOF word
     - 9 to 12 + *b* (port 1)
     - 13 + *b* to 12 + 2\ *b* (port 0)

The latency run checks every row at each of its 64 phase steps, with the
queues of the two frames rotated over the eight core queues and the
exception queue. A miss of either port's first synchronizer stage moves
these edges in silicon. Simulation never misses, so the bench expects them
exactly.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Frequency
     - Period
     - Domain
   * - ``clk_core``
     - 115 MHz
     - 8.695 ns
     - everything not listed below
   * - ``clk_mac``
     - 106.25 MHz
     - 9.411 ns
     - write side of both CDC FIFOs, open-frame tracking, idle time-out
   * - ``clk_reg``
     - 50 MHz
     - 20.0 ns
     - register handshake and its capture registers

The three clocks are mutually asynchronous. They meet only at the two CDC
FIFOs, the register handshake and the carried resets. Setup uncertainty is 3%
of each period (0.261, 0.283 and 0.600 ns, and 1.200 ns in shift mode) and
hold uncertainty 50 ps.

Resets
------

Each clock has its own active-low reset (``rst_core_n``, ``rst_mac_n``,
``rst_reg_n``). Each reset is asserted asynchronously and released through a
two-flop synchronizer in its own domain. Each reset is also carried into the
domains that share a FIFO or a handshake with it. Both pointers of a CDC FIFO
are held at zero until both of its sides are out of reset, and the register
handshake returns to idle, except that an access already answered keeps
``reg_ack`` until ``reg_req`` falls. No port accepts a transfer while the
logic behind it is in reset.

What each reset does alone:

* ``rst_mac_n`` clears the MAC side of both ports at once, with the write
  pointer of both FIFOs. Carried into the core domain through a reset
  synchronizer, it stops their read sides at once, so the reader never
  takes a word after the reset has cleared the write pointer. The entries
  keep their words, since the reader may be taking one as the reset falls,
  and only the core reset clears them. Words that the parser has not read
  are lost. These are at most the words taken in the last 4 core cycles
  (34.8 ns), the bound of `CDC FIFO`_. A frame whose SOF the parser has
  read and whose EOF it has not is aborted and counted, and a frame whose
  SOF it has not read is lost without a count. Headers already in the
  header queues, the owner table, the lists, the frame store and the
  counters are kept. Beats are discarded until the first SOF after the
  release.
* ``rst_core_n`` clears all core registers: header queues, the lookup,
  migration slots, lists, rings, the output stage, the register map and all
  counters. Frames held in the block are lost. Carried into the MAC domain
  it holds both FIFOs empty and the beats are discarded. After the release the
  block clears the valid bits of all 512 sets of the owner table, one set
  per cycle, and ``sweep_busy`` stays high until the sweep ends. The ports
  start again at the first SOF after that. Register reads and writes are
  answered during the sweep and firmware commands wait for its end.
* ``rst_reg_n`` clears the register side of the handshake. Carried into the
  core through a reset synchronizer, it clears the core's copy of the
  request at once, so a register access that has not started there is
  dropped, and it clears the result of the last access. The request's
  address, write flag and write data are loaded only as the request rises
  and are cleared only by ``rst_core_n``, so the core never starts on
  fields that a register reset is clearing. The core reset does not clear
  the result, which the register side may be capturing as it falls. A
  command already running in the lookup finishes, and its result stays in
  ``CMD_RESULT``. Frame traffic is not affected.

We accept the loss at a MAC reset. A MAC reset is a link reset, and frames
in flight on the link are lost anyway. Delivering the unread words would
take the reset's asynchronous assertion out of the MAC input path, or need
new synchronizer stages and an abort word in the crossing.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A carried reset is sampled in the other domain through a two-flop
synchronizer. A reset must therefore stay low for three periods of the
slowest clock that it reaches. Then at least two edges of each such clock see
it low, even if the first goes metastable. Every clock that a reset reaches
must run while it is held.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Reset
     - Clocks it reaches
     - Three periods of the slowest
     - Minimum length
   * - ``rst_mac_n``
     - ``clk_mac``, ``clk_core``
     - 3 x 9.411 ns = 28.2 ns
     - 30 ns
   * - ``rst_core_n``
     - ``clk_core``, ``clk_mac``, ``clk_reg``
     - 3 x 20.0 ns = 60.0 ns
     - 60 ns
   * - ``rst_reg_n``
     - ``clk_reg``, ``clk_core``
     - 3 x 20.0 ns = 60.0 ns
     - 60 ns

This length also covers the pipelines that a reset clears. Every flop has
an asynchronous reset and needs no clock edge to clear, and the abort
of an open frame needs one core cycle after the carried reset has been seen.
The SRAMs have no reset. Only the owner table keeps state in them, and the
sweep clears it. The frame store and the descriptor RAM are read only where a
list points, and the lists are reset. The release takes two more edges of the
domain's own clock, and a core reset is followed by the 512-cycle sweep
(4.5 us).

Modes
-----

The block has two modes. In ``func`` the three clocks run as above. In
``shift`` all three clock ports are driven by the tester's 25 MHz shift clock
(40 ns), ``test_mode`` is held at 1 and ``scan_en`` at 1. Timing is signed off
in both modes at ``slow_1p08V_125C`` (setup and hold, 5% OCV) and
``fast_1p32V_m40C`` (hold). ``typ_1p20V_25C`` is used for power.

The block is one level with no hardened partitions inside it. There is no
timing across a hierarchy, so a flat timing check across levels does not
apply.

Scan and clock gating
---------------------

Every flop is a scan flop (``sg13g2_sdfrbp_1``). The flops are swapped after
the floorplan and stitched by placement into eight chains. Each chain stays
inside one clock domain and the chains of one domain are balanced. The core
domain holds most of the flops and has chains 0 to 5. Chain 6 is on
``clk_mac`` and chain 7 on ``clk_reg``. Chain *i* runs from ``scan_in[i]``
to ``scan_out[i]``. The chain lengths are to be measured after stitching.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``fcrx_clock_gate``, with the
test enable on ``test_mode``. They gate the statistics counters, the list
state, the CDC FIFO entries, the header registers and the lookup's stage
records. In test mode the gates
are open and the reset synchronizers pass the reset ports straight through.

Floorplan
---------

Outline
~~~~~~~

Utilization is the standard-cell area at the floorplan (after scan
replacement, before clock-tree and repair buffers) plus the macro area,
divided by the core area less the part of the keep-out that lies in the
core. The outline was frozen with the RTL, from the floorplan's own count of
1,254,723 um2 of standard cells on the freeze netlist (``r03_first_route``,
``r05_frozen_signoff``), at 53%:

* macros: 8 x 784.48 x 191.34 um + 416.64 x 191.34 um = 1,200,819 +
  79,720 = 1,280,539 um2
* cells and macros: 1,254,723 + 1,280,539 = 2,535,262 um2
* core less keep-out: 2,535,262 / 0.53 = 4,783,513 um2
* keep-out in the core: (250 - 10.08) x (250 - 11.34) = 57,259 um2
* core: 4,783,513 + 57,259 = 4,840,772 um2
* at 1.6:1, width sqrt(4,840,772 x 1.6) = 2,783.0 um and height 1,739.4 um

Rounded up to whole sites (0.48 um) and rows (3.78 um), the core is 5,798
sites by 461 rows, 2,783.04 x 1,742.58 um, and the utilization is
2,535,262 / (4,849,670 - 57,259) = 52.9%. The die adds 10.08 um (21 sites)
east and west and 11.34 um (3 rows) north and south, 2,803.20 x 1,765.26 um.
The floorplan computes this outline from the netlist, and the flow's setup
now holds it fixed. The first cut of 2,434 x 1,534 um rested on an estimated
0.62 mm2 of cells, about half the measured area.

The keep-out is the 250 x 250 um square at the northeast die corner (x from
2,553.20 um, y from 1,515.26 um). It holds no cells, pins, routing or power
straps.

Macro array
~~~~~~~~~~~

The eight 512x64 strips lie horizontally in two columns of four, with an
80 um channel between the columns. Their pins are on one long edge, and
because the macros block Metal1 to Metal4, each row faces a channel with its
pin edge. The 512x32 descriptor RAM is placed 40 um east of bank 1 in the first
row.

The width left beside the two columns (1,133.60 um) is shared about 36% to
the west region and 64% to the east region, because the east region also
holds the descriptor RAM. The height left beside the four rows and their
channels (577.22 um) is shared 64% to the south band and 36% to the north
band.

.. list-table:: Macro placement in the frozen floorplan (die coordinates of the lower-left corner, um)
   :header-rows: 1
   :widths: 24 30 12 12 10 12

   * - Macro
     - Instance
     - x
     - y
     - Orient
     - Pins
   * - frame store bank 0
     - ``g_frame[0].u_bank.u_macro``
     - 418.98
     - 381.78
     - MX
     - north
   * - frame store bank 1
     - ``g_frame[1].u_bank.u_macro``
     - 1,283.46
     - 381.78
     - R180
     - north
   * - descriptor RAM
     - ``u_desc.u_macro``
     - 2,107.62
     - 381.78
     - MX
     - north
   * - frame store bank 2
     - ``g_frame[2].u_bank.u_macro``
     - 418.98
     - 773.12
     - R0
     - south
   * - frame store bank 3
     - ``g_frame[3].u_bank.u_macro``
     - 1,283.46
     - 773.12
     - MY
     - south
   * - owner way 0
     - ``g_owner[0].u_way.u_macro``
     - 418.98
     - 984.46
     - MX
     - north
   * - owner way 1
     - ``g_owner[1].u_way.u_macro``
     - 1,283.46
     - 984.46
     - R180
     - north
   * - owner way 2
     - ``g_owner[2].u_way.u_macro``
     - 418.98
     - 1,355.80
     - R0
     - south
   * - owner way 3
     - ``g_owner[3].u_way.u_macro``
     - 1,283.46
     - 1,355.80
     - MY
     - south

From the south, the core holds:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Band
     - Height (um)
     - Contents
   * - south band
     - 370.44
     - register port, statistics counters, reset synchronizers, clock entry
   * - banks 0 and 1, descriptor RAM
     - 191.34
     -
   * - frame-store channel
     - 200.00
     - bank write and read registers, write multiplexers, ROB lists,
       scheduler and output stage at the east end
   * - banks 2 and 3
     - 191.34
     -
   * - gap
     - 20.00
     - routing only
   * - ways 0 and 1
     - 191.34
     -
   * - owner-table channel
     - 180.00
     - read registers, compare and write-back logic, hash
   * - ways 2 and 3
     - 191.34
     -
   * - north band
     - 206.78
     - lookup arbiter, header queues, migration control

The west region (408.90 um wide) holds the port logic. The east region is
725.18 um wide. The east strips are mirrored left to right (R180 and MY).
The high data bits, which hold an entry's tag and state, then sit next to
the centre channel in both columns, where the compare logic is. The
descriptor RAM stays unrotated (MX). Its vertical Metal4 supply pins then
cross the Metal5 straps, and its pin edge faces the frame-store channel's
east end. Rotated, its 416 um pin edge would overhang the 200 um channel and
its supply pins would run parallel to the straps.

Every macro has a 10 um halo without cells. The 20 um gap between banks 2
and 3 and ways 0 and 1 therefore has no rows and is left to routing, and so
is the 40 um slot between bank 1 and the descriptor RAM. The column channel
beside the strips has a soft blockage, which keeps its tracks for the wires
between the columns.

Channel widths
~~~~~~~~~~~~~~

Signals may cross a macro only on Metal5, which runs east and west. Each
channel is sized for the wires that run along it:

* The frame-store channel carries, at its busiest cross-section, the two
  writers' words and addresses going east (about 2 x 80 wires) and the four
  banks' read data going to the staging window (4 x 64 wires), about 420
  wires with control. Metal3 and Metal5 give 2 x 200 / 0.42 = 952 tracks,
  and about 600 are left after cells, straps and vias.
* The owner-table channel carries the four ways' read data to the compare
  logic in the centre and the write data back (about 2 x 256 wires across
  the centre). The same layers give 2 x 180 / 0.42 = 857 tracks, about 540
  after cells, straps and vias.
* The 80 um column channel carries the vertical wiring between the two
  channels (link requests and the queue loads) on Metal2 and Metal4, 2 x 80
  / 0.48 = 333 tracks.

Pins
~~~~

Each interface is kept together in the order of its bus bits, at least four
tracks apart. Positions are given as shares of the die edge, counted from
the south or the west end.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Edge
     - Layer
     - Pins
   * - west
     - Metal3
     - ``mac0_*`` at 0.18 to 0.46, ``clk_mac`` and ``rst_mac_n`` at 0.48 to
       0.52, ``mac1_*`` at 0.54 to 0.82
   * - east
     - Metal3
     - ``fab_*`` between the middle of the first macro row and the middle of
       the second (y = 477 to 869 um), beside the frame-store channel. None
       in the 250 um below the northeast corner
   * - south
     - Metal2
     - ``reg_*`` at 0.15 to 0.40, ``clk_reg`` and ``rst_reg_n`` at 0.42 to
       0.46, ``clk_core`` and ``rst_core_n`` at 0.49 to 0.51, ``test_mode``,
       ``scan_en``, ``scan_in`` and ``scan_out`` at 0.55 to 0.75
   * - north
     -
     - none

Clock trees
-----------

The core tree is rooted at ``clk_core`` on the south edge, with at most
eight sinks on each net. The nine SRAM clock pins hang on a small tree of
their own, with a branch buffer in each of the two channels and a leaf
buffer for each column. It is tapped from an earlier level of the core tree,
chosen so that the SRAMs see the clock about 0.6 ns ahead of the mean of the
register clock pins at the slow corner. In the frozen layout the advance is
about 0.72 ns (``r11_hold_recovery``).

* The read path has the SRAM's clock-to-data time (6.48 ns at the slow
  corner, 6.80 ns with 5% OCV), the uncertainty (0.261 ns) and the capture
  flop's setup and wire (about 0.4 ns) in 8.695 ns, about 1.2 ns of slack.
  The early SRAM clock adds 0.6 ns to it.
* The SRAM inputs need up to 1.05 ns of hold at the slow corner. A register
  on the same clock as the SRAM launches after about 0.35 ns, and all SRAM
  inputs would need hold buffers. With the SRAM clock 0.6 ns early, most
  inputs meet hold without delay cells. This keeps the hold buffers well
  under 8% of the cell area, and leaves little hold fixing to the delay
  cells that the late kit update bans.
* The owner-table loop loses the same 0.6 ns at the SRAM inputs. Its logic
  is about 4.5 ns against about 7.4 ns available.

The MAC tree is rooted at ``clk_mac`` on the west edge and stays in the west
region. The register tree is rooted at ``clk_reg`` and stays in the south
band. Both are much shallower than the core tree. In shift mode one tester
clock drives all three clock ports, so the MAC and register trees are
delayed at their roots with buffers until they reach their registers when
the core tree does. Without the delay, shift-mode hold missed by 0.90 ns and
the port skew was 1.26 ns (``r03_first_route``).

* The clock tree stage adds buffers until each tree's mean arrival at the
  slow corner is within half a buffer of the core tree's mean, on the
  placement estimate.
* After detailed routing the count is trimmed on the extracted wires. A
  buffer is added at a root, or the first one taken off, while that narrows
  the larger of the tree's two gaps to the core mean at the slow and the
  fast corner. The placement estimate puts the core tree's mean up to
  0.07 ns off the extracted one, so the count is decided there.
* A root buffer's delay falls more from the slow to the fast corner than
  the core tree's, whose path has the most wire, so buffers alone can not
  close both gaps. In ``r11_hold_recovery`` the MAC tree ends 0.023 ns
  behind the core mean at the slow corner and 0.019 ns ahead at the fast
  one, and the register tree 0.010 ns and 0.032 ns ahead. One more buffer
  at the register root would put it about 0.1 ns behind at the slow corner.
  The hold repair on routed wires covers what the gaps leave, in both
  modes.

Timing repair
~~~~~~~~~~~~~

Sign-off times the slow corner with 12% more wire capacitance than the
nominal extraction and the fast corner with 12% less, every path with 5%
on-chip variation, and the vias with the resistance of the technology LEF.
The flow's timing after the clock tree takes the same derates, and its
extraction the same spread and via resistance. The platform's own RC script
sets the vias to a tenth of the LEF's resistance for the estimates; with
that value in the extraction the deep leaves of the core tree arrived about
0.1 ns early at the fast corner, and the flow read the paths between the
trees up to 0.1 ns better than sign-off did.

Setup is repaired to 0.15 ns past zero before routing, because the
estimates leave out the 12% of capacitance at the slow corner, and to
0.05 ns on the routed wires for the detours of the second detailed route.
Hold is repaired in the functional mode at placement and on the global
routes, and in both modes at once on the routed wires, where the shift
scenes are timed beside the functional ones. No stage before routing
repairs shift mode.

Each margin covers the loss of hold slack from its stage to sign-off.
``make hold-margins`` compares each stage's hold slack by endpoint with
sign-off's for the same endpoint and mode, over the endpoints under 0.3 ns
at the stage. The figures are those of ``r11_hold_recovery``, at the fast
corner, where hold binds (loss in ns, positive is lost):

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - p99 loss
     - largest loss
     - margin
   * - placement
     - functional
     - 0.024
     - 0.110
     - 0.1
   * - placement
     - shift
     - 0.073
     - 0.100
     - none
   * - global route
     - functional
     - 0.023
     - 0.137
     - 0.1
   * - detailed route
     - functional
     - -0.001
     - 0.008
     - 0.03
   * - detailed route
     - shift
     - 0.022
     - 0.026
     - 0.03

* On the routed wires the largest loss is 0.026 ns, so 0.03 ns covers
  every endpoint. After that repair and the second detailed route the
  flow's hold slack is within 0.005 ns of sign-off's at every endpoint.
* Before routing the largest losses are at the SRAM data pins, whose
  clock the routed tree moves, and 0.1 ns covers them at placement. The
  0.137 ns at global route falls on the same pins and is met by the routed
  repair.
* A shift-mode repair at placement would need about 0.1 ns, and its padding
  of chain hops that meet hold took 5.1% of the cell area in
  ``r07_mutant_closure``. The routed repair meets every shift-mode endpoint
  instead.

Hold cells took 1.16% of the cell area in the frozen layout and 1.83% in the
ECO layout of ``r11_hold_recovery``, against 5.99% and 6.18% in release 1.0
and the limit of 8%.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 52

   * - Layer
     - Direction
     - Width, pitch
     - Use
   * - Metal1
     - horizontal
     - 0.44 um, on the rows
     - standard-cell rails
   * - Metal5
     - horizontal
     - 2.0 um, pair every 20 um
     - straps over the SRAMs only, crossing their vertical Metal4 ``VDD!``,
       ``VDDARRAY!`` and ``VSS!`` pins
   * - TopMetal1
     - vertical
     - 2.2 um, pair every 60 um
     - straps over the whole core, joined to the Metal1 rails through via
       stacks and to the Metal5 straps. They are the block's supply pins

The grid as built differs from the first plan, which had Metal5 straps over
the whole core. The Metal1 rails and Metal5 both run east to west, so the
grid builder could not tie the rails to Metal5 straps. The rails are
therefore fed straight from the TopMetal1 straps through via stacks, Metal5
straps are kept over the SRAMs, where they cross the macros' vertical Metal4
supply pins, and the rest of Metal5 carries signals. Most of a 512x64
strip's ``VDD!`` pins (64 of 68) cover only the 39 um next to its pin edge,
and the 20 um pitch puts at least two straps over them. ``VDD!`` and
``VDDARRAY!`` both connect to ``VDD``.

The supply pins are on TopMetal1. Signals are routed on Metal2 to Metal5,
with Metal1 used only for pin access. Nothing of the block is on TopMetal2,
which is left to the chip, and no strap enters the keep-out.

IR budget
~~~~~~~~~

The static drop on each rail must stay within 3% of 1.20 V, or 36 mV. The
chip's drop above the block's TopMetal1 pins adds to the block's own, so the
limit is shared. We take 0.5% (6 mV) for the block, from its pins to the
cells, and leave 2.5% to the chip (see the integration notes, section
Power). Sign-off of the block alone judges it against the whole 3% with
ideal supplies at the pins. Power was estimated at about 110 mW at the
typical corner before layout:

* SRAMs about 56 mW, from the datasheets' 91.4 and 47.6 uW/MHz at the
  line-rate access counts (3.64 bank, 1.32 owner-table and 0.69 descriptor
  accesses per cycle)
* cells and clock trees about 54 mW

This is about 92 mA on each rail. The block is fed along its TopMetal1 pins,
so the drop is in the lower layers. Even if the chip fed the straps only at
their ends, a 2.2 um TopMetal1 strap 1,743 um long (16.6 ohm) carrying 1/46
of the current would drop 2.0 mA x 16.6 ohm / 8 = 4.2 mV. A Metal1 rail
between two straps and the via stacks add well under 1 mV. A frame-store
bank (about 8 mA) is fed from TopMetal1 through at least two Metal5 straps
per net and their crossings with its Metal4 pins, about 1 mV. The estimate
is therefore below 7 mV of the 36 mV, and the grid is sized by current
density and routing room rather than by IR drop. On the workload's activity
the frozen layout of ``r05_frozen_signoff`` drew 85.7 mW and dropped 1.1 mV
(0.095%) on ``VDD``.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Cells
     - Registers
     - Run
   * - first full synthesis
     - 65,070
     - 11,949
     - ``r01_first_synthesis``
   * - synthesis at RTL freeze
     - 62,423
     - 12,304
     - ``r05_frozen_signoff``
   * - routed layout at RTL freeze, without fill
     - 79,497 instances, 9 of them macros
     -
     - ``r05_frozen_signoff``
   * - synthesis after the FIFO fix (commit 7c647a7)
     - 62,092
     - 12,304
     - ``r07_mutant_closure``

The block is about twice the first estimate of 31,000 instances. The cause
is state held in registers, not the queue count. Most registers sit in the
reorder buffer and scheduler (list state, the 16-word staging window, the
write queues and the release map) and in the receive ports (the FIFO
entries, and the header records with their first two words).

``QUEUES`` sets the number of core queues (8, accepted 4 to 12). It sizes the
core lists and their frame counts, the comparator tree that picks the
least-loaded queue, the ``QUEUE_FRAMES`` counters and the scheduler's round
robin. It does not change the memories or the throughput. We synthesized one
later RTL at both ends and the middle of the range (``r01_first_synthesis``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - ``QUEUES``
     - Lists
     - Cells
     - Registers
   * - 4
     - 9
     - 72,476
     - 11,990
   * - 8
     - 13
     - 77,750
     - 12,649
   * - 12
     - 17
     - 84,160
     - 13,298

Each queue costs about 1,400 cells and 165 registers. With four queues the
block would still be more than twice the estimate. ``QUEUES`` stays at 8,
because the output interface and the requirements ask for eight core queues.

RTL freeze
----------

The RTL was frozen at commit 7b4fe2b. A later change to the RTL needs a
reason from a report, a review or a failing test, and one has followed. At
commit 7c647a7 the parser stopped holding a FIFO word for an abort beat while
a second word waits, because a bench case with one-word and cut frames sent
with no gap overran the CDC FIFO (``r07_mutant_closure``). The same commit
disables the RTL's assertions while their domain is in reset. The outline
did not change.

After release 1.1, a reading of the RTL against this document and the
interface document traced three faults in the automatic retire path, and a
bench case for each failed on the frozen RTL:

* A full retire queue held an allocating frame's link, so no lookup issued
  again and a drain acknowledge was never answered (``retire_full``).
* A retire taken in the cycle in which the previous retire's splice ended
  was cancelled with it and lost, so its entry stayed active
  (``retire_race``).
* A retire splice cancelled only the retire waiting in the lookup, so a
  queued retire of the same key later retired a new exchange of that key
  (``retire_stale``).

The frozen RTL and its databases stay as they are, and the frozen and
late-kit databases of releases 1.0 and 1.1 contain all three faults. The fix
is a patch to the RTL and the bench (``eco/retire``), made as a functional
ECO of the late-kit database. Its result, the retire ECO database of release
1.2, replaces the late-kit database in the chip (run ``r12_retire_eco``). The
patched RTL follows the rules of `Lookup pipeline and owner-table loop`_ and
`Install and retire`_.

On the patched RTL and bench, sign-off's coverage is 98.9% of lines and
96.8% of branches, and the general mutant draw catches 25 of 30, as on the
frozen RTL.

A later reading suspected that the retire hold of the fix costs throughput
when every frame allocates. The bench cases of ``eco/alloc`` showed that it
does not (see `Lookup pipeline and owner-table loop`_), so release 1.3 keeps
the patched RTL of release 1.2 and adds only the cases to its bench. Its
database adds spare cells to the retire ECO database and changes no logic
(run ``r13_spare_cells``).

A reading after release 1.3 found two statements of the interface document
that the RTL does not meet. A MAC reset loses the words that the parser has
not read, so a frame can be lost without a count, and a complete frame can
be aborted. A new exchange of a retired key can leave before the retired
exchange's parked frames. The RTL stays as it is in both cases, for the
reasons given under `Resets`_ and `Install and retire`_, and the interface
document and this one were corrected. The cases are in the bench patch of
``eco/interface`` (run ``r14_interface``).

Release 1.7 mends five faults of the release 1.3 RTL with
``eco/fix/rtl.patch`` (run ``r17_mends``): the list state of the reorder
buffer and a splice in the cycle of its queue's grant (see `Frame store and
reorder buffer`_), the depth of the frame writers' queues, and the MAC and
register resets at the FIFO reader and the register port (see `Resets`_).
The chip database, the grade and the low-power revision carry the mended RTL,
each in a layout of its own.

At freeze the testbench gave the coverage and mutant counts below in
sign-off. The figures after the fix and the new bench cases are in
``r07_mutant_closure``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Measure
     - Result
   * - line coverage
     - 99.1%
   * - branch coverage
     - 97.1%
   * - mutants caught, general draw
     - 23 of 30
   * - mutants caught, control draw
     - 20 of 20

The general draw needs 26 caught, and the shortfall stands as an open item
of sign-off.

133 MHz grade
-------------

The 133 MHz grade is the same block for chips whose fabric runs at 133 MHz.
It has the RTL of the chip's database (release 1.9), the pins, pin order,
outline, macros and keep-out of every chip database, and a layout of its own
on the late kit's views, placed from the release 1.8 grade's placement. Its
limits are in ``signoff/fcrx_133.limits.toml``, its constraints in
``constraints/fcrx_133`` and its flow settings in ``flow/fcrx_133``. Only the
core clock changes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 115 MHz
     - 133 MHz
     - Rule
   * - ``clk_core`` period
     - 8.695 ns
     - 7.5 ns
     -
   * - setup uncertainty of ``clk_core``
     - 0.261 ns
     - 0.225 ns
     - 3% of the period
   * - fabric budget, inputs and outputs
     - 4.35 ns
     - 3.75 ns
     - half the core period
   * - bound on every crossing and reset port
     - 8.0 ns
     - 7.0 ns
     - under the faster of the two periods
   * - MAC, register and shift budgets
     - 4.2, 8.0 ns, 25%
     - 4.2, 8.0 ns, 25%
     - unchanged

At 7.5 ns the core clock is faster than the MAC clock by 25% instead of 8%.
The crossing bound stays under one core period, so a Gray pointer still moves
one bit per capture. The steering latency is counted in core edges after the
MAC edge that takes the last header word (`Steering latency`_), so it stays 8
cycles and 9 when the first synchronizer stage misses.

Synthesis at 7.5 ns gave 63,679 cells, 1.1% more than at 8.695 ns, and its
estimate of the layout met the period with 0.09 ns to spare. After timing-driven
placement the worst path missed by 0.18 ns, 2.4% of the period, on the read
paths of the SRAMs, whose clock advance the tree adds later. No RTL change
was needed, so the grade has no RTL patch.

The floorplan keeps the macro array, channels and blockages of the block.
Three things differ, each asked for by the grade's reports
(run ``r14_grade_133``):

* The frame-store channel gets a clock advance of its own, 0.9 ns at
  placement. The frame banks and the descriptor RAM had over 1.7 ns of setup
  to spare at their inputs, while their read paths had 0.30 ns, and the SRAM write
  data took 1,153 hold buffers at the fast corner, up to eight in a row on
  banks 0 and 2. The owner channel keeps 0.6 ns, since its inputs have
  0.32 ns of setup. Since release 1.8 the descriptor RAM's inputs come from
  the list logic and not from registers, and after the advance they keep
  0.11 ns of setup at 7.5 ns in the flow (run r18).
* Every signal pin is placed where the chip's database has it, from a list
  written from that database's DEF (``flow/fcrx_133/pins.tcl``, by
  ``scripts/pin_placement.py``). The pin placer spreads pins within their
  groups by the netlist, and moved 416 of them by up to 14 um.
* Hold is repaired after the tree and on the routed wires, not on the global
  routes. There some leaves of the core tree read up to 0.5 ns late, which the
  routed wires do not show, and the repair padded paths that end 0.7 ns clear
  of hold once routed. Without it the routed repair meets 15 endpoints that
  miss by up to 0.032 ns, and the hold cells fall from 2.40% to 1.12% of the
  cell area.

The spare cells take the mix and the rules of the chip's database. Their
spacing follows the grade's free sites, which give 106 clusters.

The drain acknowledge deadline of the interface document counts the
crossing, the splice and the fabric stream's two frames in core cycles. At
7.5 ns the longest release takes 20 ns + 283 cycles = 2.14 us, and the ring
needs its 257th slot no sooner than 9.74 us after the parked SOF, so the
deadline with full-size frames is 7.59 us, rounded down to 7.5 us.
A loss becomes certain at 9.7 us with full-size frames and 16.9 us with
header-only frames in both grades, since the ring's fill time is set by the
MAC and the shortest release is only 14 core cycles. Between the deadline
and that delay the outcome is free. The locked park run asserts a loss at
every step past the 115 MHz deadline, and at 7.5 ns the port loses nothing at
its 9.0 us step, so the grade's bench replaces that run with one that follows
the interface (``eco/park_133/bench.patch``, after the interface patch). It
asserts no loss up to 7.6 us and a loss from 9.7 us on, prints the outcome
between, and adds steps at 7.5 and 9.7 us to the locked ones. The patch
predates the exact terms and is locked, so it still expects no loss at
7.6 us, where the interface now leaves the outcome free. The 115 MHz
configurations keep the locked run.

A waiting automatic retire takes no lookup until a splice ends. At 8.695 ns
the errors run sees a retire that retries anyway through SOF drops under
line-rate traffic, but at 7.5 ns the lookup has room for the retries, so
the grade's twelfth run adds a case with the retire waiting under overload,
where the fabric must still see a frame every 2.0 cycles at the bench's
phase of the clocks (``eco/retire_wait/bench.patch``).

Low-power revision
------------------

The low-power revision (configuration ``fcrx_lp``) is the chip's 115 MHz block
for a later tape-out. It has the RTL of the chip's database (release 1.9)
with clock gates added by ``eco/lowpower/rtl.patch`` (and
``eco/link/lowpower.patch`` for release 1.9's link queue), the ports, pins,
pin order, outline, macros and keep-out of every chip database, the block's
constraints and limits, the late
kit's views and spare cells by the same plan rule. The gates go where the
power table of the chip's database (run r16) showed wide registers clocked in
every cycle while they hold.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Registers
     - Flops
     - Gate opens
   * - Scheduler staging words, one gate per position
     - 1,024
     - for an inserted word or a frame-store read into the position
   * - Released flags, one gate per 16 slots
     - 512
     - when a flag of the group is set or cleared
   * - Held head words, one gate per port
     - 256
     - for a frame link of the port
   * - Done queues, one gate per entry
     - 224
     - for a push into the entry
   * - Retire queue
     - 204
     - for a push, a pop or a drop
   * - Link queue, one gate per entry
     - 240
     - for the shift and for an arriving link
   * - Owner-table and descriptor read registers
     - 282
     - at the edge after an access

Each gated register loads, when its gate opens, the value that the chip's
database loads in that cycle, and the gate is closed only in cycles where the
chip's database holds the register, so every port behaves cycle for cycle as before. The
frame-store read registers stay ungated, as do the marker keys, because their
gates cost more hold cells than they saved. Every gate is an
``fcrx_clock_gate`` with its test enable on ``test_mode``, and every flop stays
a scan flop.

The flow moves each clock gate to the centre of its registers before the tree
is built, repairs hold after the tree and on the routed wires only, and gives
the frame-store channel a clock advance of 0.9 ns, since its inputs have setup
to spare and its write data needed hold cells at the fast corner. Its
settings are in ``flow/fcrx_lp``.

Protocol models
---------------

The migration protocol and the lookup pipeline are model-checked in Murphi
(``make model``, outside CI), each at the smallest size at which requests
collide.

The message model (``model/migration.m``) has two exchanges, two core queues
and the exception queue, two migration slots and two frames per exchange,
enough for two migrations to share one old owner. Any message that a state
does not expect is an error. It checks these properties:

* ownership: a moving exchange holds exactly one slot, a busy slot belongs
  to a moving entry, a park list holds only its own exchange and the pending
  count equals the parked frames
* markers: each placed marker is held exactly once, and none outlives its
  slot
* order and data: frames of one exchange leave in order, and each frame that
  arrived is held or delivered once
* progress: every parked frame leaves and every slot becomes free

Two variants must fail, one with a single marker flag per descriptor in place
of the mask and one that accepts a drain acknowledge before the marker has
left.

The pipeline model follows a lookup pair cycle by cycle, with two ports, one
set of two ways, three keys, the link queue and the forwarding, and a
variant without the forwarding must fail.

Both models pass, and each variant fails on the property meant to catch it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 40

   * - Run
     - States
     - Time
     - Result
   * - message model
     - 637,643
     - 100 s
     - no error
   * - pipeline model
     - 1,727,135
     - 104 s
     - no error
   * - single marker flag
     - 198
     - 0 s
     - a placed marker is not held exactly once
   * - early acknowledge
     - 179
     - 0 s
     - a marker outlives its slot
   * - no forwarding
     - 1,342
     - 0 s
     - an allocated exchange loses its way

Both models were cut down to run within five minutes. With three frames per
exchange the message model took 7.7 million states and 28 minutes. They
leave out frame contents and completion, the frame store and its rings (so
the drain acknowledge deadline is not checked), descriptor completion
writes, the third and fourth migration slots, more than one set, the
register crossing and the resets. The pipeline model allocates on core 0
only, and it always starts the next pair at *t* + 4, so a read at *t* + 3
after a lone lookup is not covered. Each counterexample of a failing variant is a directed case of the
testbench.
