Mombasa-VCQ protocol models
===========================

Two Murphi models check the protocols of Mombasa-VCQ at the smallest sizes at which requests collide. The
message model (``model/vcq_message.m``) follows the messages between the projection engine, one partition, the
merge and read return on both clocks and the AXI subordinate, with every reset and with the reset handshake of
``vcq_link_reset`` state by state. A message that a state does not expect is an error. The pipeline model
(``model/vcq_pipeline.m``) follows the sequencer ``vcq_seq`` cycle by cycle: its intake rules, tail SRAM schedule,
statistics requests, quantizer feed and decode path. Both follow the RTL as it stands, and both check ownership,
data, order and deadlock.

``make model`` generates each verifier with rumur (Debian package ``rumur``, 4 threads), compiles it with
``cc -std=c11 -O2 -mcx16`` and runs it. The C files, binaries and logs are placed in ``build/model``, and the
target fails when a verifier reports an error, a deadlock or a cover that is never reached. The models are not run
in CI.

Message model
-------------

Contents
~~~~~~~~

The model has no clock. Each rule is one atomic step of one part, so every order of events between the parts is
explored. The handshake of ``vcq_link_reset`` is the exception: each side of it is one rule that makes one clock
edge of that side, with all its registers updated from their values before the edge.

==================== ==============================================================================================
Part                 Modelled as
==================== ==============================================================================================
engine               holds credits and sends packets, one beat each. Its counter is cleared when ``rst_core_n``
                     asserts, and it holds no credit and sends nothing during a BIST run.
receiver             a buffer of 2 slots. A slot is freed when its packet leaves, and its credit pulse is in flight
                     until the engine counts it. After a release of the core logic the receiver returns 2 credits,
                     one at a time.
sequencer            prefill tokens, end-of-sequence beats, decode steps at k = 1 and the configuration barrier.
                     The requests of a finished group stay pending, as during their read-back, until they enter
                     the queue. A decode vector leaves the buffer when it enters the rotation, and its fetch is
                     queued later, when it leaves the rotation.
head queues          2 requests per head
request port         holds one write or one waiting fetch at a time, as the beat assembler does
merge, core side     a fence counter per head, which is loaded at the clear of each round with the writes of its
                     head in the write FIFO, or with zero when the round drops them, and the configuration register
read return          an outstanding-fetch, a failed-fetch and a lost-fetch flag per head. At the clear of a round a
                     fetch that the fetch FIFO still holds stays outstanding, unless the round drops it, and the
                     others are lost.
crossings            write, fetch, response and read FIFOs of 2 entries, each with the state of its two pointers
handshake            the core states idle, request and release, the core run flop, ``ack_seen``, ``owed`` and
                     ``drop``, and the NoC side's acknowledge, request bit for a round and run flag, with the
                     synchronizers between them (``u_drop_sync`` among them) and those of both resets
merge, NoC side      AW and AR output registers, one count of outstanding writes with a stale flag, outstanding
                     and stale read bursts per ID, and one stage each for a B response and an R beat that have been
                     taken and not yet committed to their FIFOs
AXI subordinate      takes AW and W together, answers in order per ID and in any order across IDs, and may give an
                     R error on any beat. It is reset with ``rst_noc_n``.
==================== ==============================================================================================

Each head sends one prefill token, either with ``last`` or followed by an end-of-sequence beat, and then one
decode vector at k = 1. A configuration packet is sent at any point of the stream. The prefill group of a head gives
one write, which stands for its codes, scale and tail, and the decode step gives a fetch of 2 R beats and one
write. After a reset the engine goes on with its stream, so the partition then sees packets of sequences that it
has forgotten.

Each run has at most one core-side event (a ``rst_core_n`` pulse, or a BIST run followed by the pulse that the
start-up rule requires), one ``rst_noc_n`` pulse and one R error, each at any point.

Crossings
~~~~~~~~~

A FIFO is the list of entries that its reader will see. Beside it the model keeps, for each pointer, whether it has
left 0 since it was last cleared, and whether the FIFO is broken, which it is when one pointer has been cleared
while the other had moved. A side clears its own pointers only. Clearing a pointer that has moved while the other
side of the FIFO runs is an error, and so is any use of a broken FIFO. A pointer at 0 can be cleared at any time,
because that changes nothing. After a round for a NoC reset alone the pointers of the write and fetch FIFOs are
not at 0, so a later clear of them, after a core reset in release for example, is checked in full.

Every round clears the response and read FIFOs. The write and fetch FIFOs are flushed only by a round after a
core reset, the core side while ``drop`` is set and the NoC side while it sees ``drop`` through ``u_drop_sync``.
After a NoC reset alone the NoC side presents the requests that it had not yet taken, and those in its AW and AR
output registers are lost. A B response or R beat that the NoC side has taken waits in its stage until it is
committed, and ``rst_noc_n`` cancels it there. A response is committed only while the NoC side runs. A beat is
committed unless the acknowledge is high, because the clear of the write pointer then takes precedence.

Each synchronizer of ``vcq_link_reset``, and ``u_func_reset_sync``, is a copy of its source that a rule of its own
updates at any time. The core side's reset synchronizer of ``rst_noc_n`` asserts in the same step as the reset,
and ``u_noc_seen_sync`` passes it on to the handshake. The core reset reaches the partition at once, and the merge,
the read return and the core side of the handshake through ``u_func_reset_sync``. That logic enters reset at the
core edge at which the core side stops, because ``core_run`` is the run flop alone, and until then it goes on
with the requests that it holds. A partition in reset ignores the read return, and the merge checks each write
response against the core resets that it has taken itself.

Because the synchronizers may take any time, the model adds the following timing assumptions. Each holds for
synchronizers that resolve within three periods of their clock. A core reset is not held until the round has
dropped the write and fetch FIFOs, because ``owed`` keeps that round due after the release.

* The NoC side sees a change of ``drop`` before a change of the request that follows it at a later ``clk_core``
  edge. ``drop`` falls at the edge that enters idle, at least one ``clk_core`` period before the next request. The
  NoC side acts on a change of the request at the third ``clk_noc`` edge after it at the earliest, and because a
  ``clk_noc`` period is the shorter, that is at least the fourth edge after the change of ``drop``, which
  ``u_drop_sync`` shows at the second edge, or the third when it resolves late. A late resolution together with
  the full 800 ps skew that the crossing constraints allow between the two wires is not covered.
* The core side sees the acknowledge rise only once the NoC side has made the clears of its first acknowledged
  edge, as before.
* A B response or R beat taken before the NoC side stops is committed or dropped by the first clear of the
  round, because it is committed two or three ``clk_noc`` edges after it is taken. The model resolves it before
  the acknowledge rises, which gives the same outcome.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Time, apart from the assumptions above. The credit loop bound and the reset lengths are not checked.
* Data words, addresses and strobes. Requests carry tags instead (head, position in the queue, configuration
  value, the number of core resets before them and whether they were in a FIFO when ``rst_noc_n`` asserted),
  which the checks read.
* The positions of the FIFO pointers and the synchronized copies of them. Each side is taken to see the other
  side's pointers as they are, so a clear or a pop acts on the other side at once. This matters more now that the
  core side reads the FIFOs: the fence load takes ``wr_held`` of the write FIFO and the kept fetches take
  ``wr_held`` of the fetch FIFO, and both count from ``rd_bin_sync``, the core side's synchronized view of the
  NoC side's read pointer. The model therefore shows a pop to the fence and the read return at once, the worst
  case when the NoC side pops before the core side stops loading (C10). It does not show a view that lags behind
  a pop, which the RTL allows for by holding the request, and so the clear, for one edge after the acknowledge is
  seen (``ack_seen``). It does not show the counts that ``wr_held`` gives while one pointer of a FIFO has been
  flushed and the other has not either, which the RTL avoids by loading zero in a round that flushes.
* The cycle by which the merge and read return follow the clear. The RTL loads the fences and applies the kept
  fetches from a copy of ``core_clear`` and ``core_flush`` one cycle late, so its last load comes at the edge after
  the core side enters release. The model makes its loads at the edges of the clear itself. The NoC side cannot
  take a request in between, because it sees the request fall two ``clk_noc`` edges after it at the earliest and
  runs two edges after that.
* The second response stage of ``vcq_axi_write``. The model holds one B response between AXI and the response
  FIFO, where the RTL can hold two.
* The request stage, the read-return stages and the partition stages of the spine, and the beat-by-beat assembly
  of a write in the request port, which the port holds whole.
* The tail write of a prefill group, which the pipeline model covers, and B error responses, which close the fence
  exactly as ``OKAY`` does.
* A second core-side event or a second fault of one kind in a run, more than one fetch per head, more than one
  configuration packet, other partitions, the TAP and the BIST engine itself.

Properties
~~~~~~~~~~

=============== ================================================================================================
Kind            Check
=============== ================================================================================================
ownership       In every state the engine's credits, the credit pulses in flight, the occupied slots and the
                start-up credits still to come add up to 2. While the handshake is at rest, the fence of each
                head equals its writes in the write FIFO, on AXI and not stale, in the B stage and in the
                response FIFO. No pointer is cleared while the other side of its FIFO runs, and the core side
                does not run while the NoC side acknowledges.
data            AR is accepted only when every earlier write of the head, from the same side of a core reset, has
                its B response at the core, so a fetch returns the latest tail. No read data from before a core
                reset reaches the partition, and a fetch that ends in error queues nothing.
order           Requests of one head reach AXI in queue order, and none from before a core reset follows a later
                one. The merge takes each request from before the barrier with the old configuration and each
                later one with the new configuration, those of a group that was open at the barrier included.
loss            A request of a head is skipped on AXI only if it was in the NoC side's AW or AR output register
                when ``rst_noc_n`` asserted, and once the traffic has drained every request since the last core
                reset has reached AXI or was lost from those registers. Requests in the head queues, in the
                request port and in the write and fetch FIFOs at the NoC reset are therefore all presented after
                the round. No request is transferred on AXI twice, and none from before a core reset is taken by
                the NoC side after that reset ends.
messages        A B response or R beat with nothing outstanding, a read return with no fetch, a FIFO entry of the
                wrong kind, a FIFO used while its pointers disagree and the overflow of a buffer, queue, count or
                engine counter are errors.
deadlock        A state with no enabled rule is an error. The drained state has an idle rule of its own.
covers          Twelve scenarios must each be reached, among them a NoC reset with a fetch outstanding, a stale
                response on AXI, a core reset in release while the core side still sees the acknowledge, the
                hold after a BIST run, a write and a fetch kept in their FIFOs across a NoC reset and presented
                after it, a write from before a core reset presented during the reset after a NoC reset, a core
                reset during a round for a NoC reset alone and in the release after one, and the stream drained
                after all three faults.
=============== ================================================================================================

Pipeline model
--------------

Contents
~~~~~~~~

One rule is one clock cycle of ``vcq_seq``. Every register of the sequencer that decides a take, a tail SRAM
access, a statistics request or the release of a group is modelled, and the model computes each cycle from the
values at its start, as the RTL does. The parameters of the rule are the choices of the cycle: whether a slot
enters the rotation, the read-return event (a word, the last word or an error end), the head that wins where the
design arbitrates between the heads, and whether the page queue grants the scale and tail-copy writers.

================================ =========================== ====================================================
Item                             Model                       Design
================================ =========================== ====================================================
spacing of a head's vectors      24 cycles                   2 x ``SLOTS``, 64 as built and 32 at 8 lanes
tail words per token             4                           8
rotation slots per tail word     2                           4 as built, 2 at 8 lanes
channel groups                   2 of 2 words                4 of 2 words
tokens per group                 2                           8
records per head                 3                           3
descriptors, feed entries        4, 3                        4, 3
finish pipeline                  3 cycles                    about 12 cycles
scale request, tail copy         2 granted words each        3 words, 4 or 5 words
rotation                         in order, first slot out    a fixed latency from the last slot in to the first
                                 the cycle after the last    slot out, then one slot a cycle
                                 slot in
read return                      one word every other cycle  the same
                                 at most, from any cycle
                                 after the fetch is queued
================================ =========================== ====================================================

The sequencer is modelled as built:

* A prefill vector of head h is taken when the head is paced (the spacing since its last take, its last vector
  fully entered and its last slot ``SLOTS`` - 2 cycles ago, a descriptor free), no closed partial or decode
  group of the head is pending, and the head has an open group or fewer than 3 records.
* A decode vector is taken when the head is paced, holds no record and has no open group. It enters the rotation
  at once, and its fetch is queued when its last slot leaves the rotation. The read return writes the fetched
  words at addresses 0 to ``WORDS`` x k - 1 and accumulates them, and its last word asks for all channel groups to
  be finished. An error end releases the record and writes nothing.
* An end-of-sequence beat is taken when the head has no open group or no vector in the rotation, and it closes
  the open group.
* A configuration packet is taken when neither head has a closed group pending.
* Slot 0 of tail word w of token j makes a paired read of old word ``WORDS`` x j + w when the head has an older
  record and the read pointer stands at that word. The last slot of the word writes it.
* A leftover read needs the group finished and its scale written, no rotation output or read-return write of the
  head, no paired read in the cycle, at most one word in the feed counting one in flight, and for a tail-copy
  word a free copy writer.
* A channel group is finished on request once the older group of the head, if any, has had its scale written
  and has passed the quantizer input for that channel group of its last token. The results take effect at the end
  of the finish pipeline. A head is cleared before its next group in a cycle with no accumulation, once its last
  finish request has gone.
* The quantizer takes a word from the front of the feed in each of its ``PER_WORD`` cycles once the parameters
  of its group are final. A group is released when it is finished, scaled and sampled, and no tail copy of its
  head is in progress.

Each head sends two full groups, a group that an end-of-sequence beat closes after one token, a decode step at
k = 1 and a prefill token with ``last``. With ``CONFIG_PACKET`` true, one configuration packet also goes anywhere
in the stream. The engine offers each packet at any time after the previous one was taken. A run that has sent all
its packets and drained starts again.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The page queues and the request port. Allocation, space reservation and header writes succeed at once. The
  message model covers the queues at request level.
* Data values. Ghost fields tell which group each tail word, feed entry and result register of the statistics
  belongs to.
* Other streams. Decode steps at other k, more than two groups in a sequence, and packet orders other than the
  two scripts interleaved.
* The design's spacing. Two vectors of a head are at least 2 x ``SLOTS`` cycles apart, so the last slot of a group
  and the first slot of the next group of the head are at least ``SLOTS`` - 1 cycles apart, while the feed, the
  finish requests and the clear take fixed numbers of cycles. At 8 slots a vector that leaves 7 cycles, too few
  for those latencies (Counterexamples, C9). The model therefore spaces the vectors of a head 24 cycles apart
  instead of 16, which gives the 15 cycles of the design at 8 lanes, and it does not check the design's margin
  itself.
* Gaps between the slots of a vector, and stalls of the scale and tail-copy writers by the page queue. With
  either one the run takes far longer than five minutes, so ``INPUT_GAPS`` and ``WRITER_STALLS`` are false in
  ``make model``. Late beats, which the spacing rule is for, are then checked only through the times at which
  the engine offers its packets.
* The configuration packet, for the same reason (``CONFIG_PACKET`` is false). The message model checks the
  barrier at request level, and the configuration checks and cover of this model are void in ``make model``.
* Three records in one head. With groups of 2 tokens and the wider spacing, an older group is always read back
  before the third group of its head starts, so the stream never fills the third record.
* The rotation's own latency, taken as one cycle. Both vectors of a head see the same latency, so the margins above
  do not depend on it.
* Runs at 4 lanes. The model's word has 2 slots, as at 8 lanes.

Properties
~~~~~~~~~~

=============== ================================================================================================
Kind            Check
=============== ================================================================================================
ownership       No tail word is written while it holds an unread word of another group, or written twice in
                one group. A tail SRAM is accessed at most once a cycle, the two statistics ports never serve one
                head in the same cycle, and no record is reused while alive.
data            Every read-back reads a word that its own group wrote, each channel group is finished only after
                all its words were accumulated, every word is quantized and every scale record written with the
                parameters of its own group, and no group is dropped with a word unread.
order           The quantizer takes the words of a group in address order, the feed never overflows, a paired
                read never finds the read pointer behind it, and a group is accumulated only after a clear. No
                configuration packet is taken ahead of an unread group, a decode step or a vector that ends a
                group.
deadlock        Stuttering detection. A state in which every enabled step leaves the state unchanged, such as a
                packet that can never be taken or a read-back that can never end, is an error.
covers          A finished group waiting behind a new group of its head, both heads pairing reads, a fetch
                returning while the other head streams, fetches of both heads outstanding, a failed decode step,
                a tail copy, and a configuration packet waiting for a group to be read back, must each be
                reached.
=============== ================================================================================================

Results
-------

The runs below were made with rumur 2025.02.02 on a shared machine, so their times vary by a few tens of
percent. The message-model runs and the first pipeline run used 3 threads, and the other pipeline runs one thread.
A clean ``make model MODEL_THREADS=3``, with generation and compilation, passed in 4 minutes 33 seconds (133 s and
88 s for the two verifiers).

==================================================== ============ ============= ======== ======== ==============
Run                                                  States       Rules fired   Time     Memory   Result
==================================================== ============ ============= ======== ======== ==============
``vcq_message``                                      15,375,182   69,017,247    137 s    1.95 GB  no error
``vcq_message``, link of a12daf0                     358,715      1,520,423     3 s      0.05 GB  C10
``vcq_message``, link of a12daf0, one thread         605,118      2,588,098     13 s     0.08 GB  C10
``vcq_message``, link of a12daf0, loads at the clear 13,866,345   61,545,559    124 s    1.79 GB  no error
``vcq_message``, the same for the fences only        2,402,947    10,885,669    19 s     0.30 GB  C10, fetches
``vcq_pipeline``                                     3,737,053    10,117,413    88 s     0.42 GB  no error
``vcq_pipeline``, spacing of 16 cycles               2,752,672    7,326,102     166 s    0.3 GB   C9
``vcq_pipeline``, ``CONFIG_PACKET`` true             7,150,000    19,688,177    453 s    \-       stopped, no error
``vcq_pipeline``, all three options true             2,250,000    10,081,059    182 s    \-       stopped, no error
==================================================== ============ ============= ======== ======== ==============

The runs marked with the link of a12daf0 follow the crossings as they were before the fix of C10: the fences and
kept fetches loaded at every core edge while the core side does not run, no ``ack_seen``, and a core reset held
until ``drop`` is set and seen by the NoC side. With loads at the clear alone, the change first proposed for C10,
that model passed as well. With several threads the search is not in a fixed order, so the states explored before
an error vary from run to run (358,715 to 651,970 in the runs made with the link of a12daf0). C8 was found by the
model before the write and fetch FIFOs kept their requests (1,499,258 states, 29 s, one thread), and that run was
not repeated.

The message model includes a core reset that asserts while the core side is in release and still sees the
acknowledge of the last round, after a round for a core reset and after one for a NoC reset alone, and a core
reset during a round for a NoC reset alone. The earlier core side, which ran again 3 cycles after it entered
release, failed in the first case (C8).

The pipeline model in ``make model`` has ``INPUT_GAPS``, ``WRITER_STALLS`` and ``CONFIG_PACKET`` false and the
spacing of 24 cycles. The two runs with options turned on were stopped before they ended, so they checked only
the states that they reached. The run with the design's spacing of 16 cycles, made with the configuration packet,
ended at C9. C9 was first found with tail
words of 4 slots, in a run of 761,999 states (43 s).

Rules that the checks depend on were removed or changed in turn, and the models then failed as listed. The
message-model rows marked earlier were run on the model before the write and fetch FIFOs kept their requests,
and the others on the present one with 3 threads.

=================================================================== ===============================================
Rule removed or changed                                             First error
=================================================================== ===============================================
fences and kept fetches loaded at the clear, the loads of a12daf0   the fence counts exactly the writes in flight
instead (message model)                                             (C10), after 972,646 states
the request held one edge after the acknowledge is seen             request from before a core reset taken by the
(``ack_seen``, message model)                                       NoC side after the reset ends, after 3,850,372
                                                                    states
a core reset in release waits there (message model)                 write pointer cleared while the reader runs,
                                                                    after 2,151,287 states
the write and fetch FIFOs kept by a round for a NoC reset alone     request lost at a NoC reset although the NoC
(message model)                                                     side had not taken it, after 1,119,145 states
a fetch in the fetch FIFO kept outstanding at the clear (message    read beat with no fetch outstanding, after
model)                                                              5,560,144 states
a fetch waits for a fence of 0 (message model)                      requests of one head out of queue order, after
                                                                    65,801 states
the NoC side sees an earlier change of ``drop`` before the request  FIFO written while its pointers disagree, after
(timing assumption, message model)                                  1,754,306 states
a B response or R beat resolved before the acknowledge rises        the fence counts exactly the writes in flight,
(timing assumption, message model)                                  after 1,059,160 states
the AW handshake takes the write out of the output register, left   request transferred on AXI twice, after
there until the NoC reset instead (message model)                   560,466 states
the NoC reset also drops the last entry of the write FIFO (message  request lost at a NoC reset although the NoC
model)                                                              side had not taken it, after 3,130,820 states
the same, with the check at each transfer removed (message model)   every request reaches AXI unless the NoC side
                                                                    had taken it, after 7,320,964 states
a fetch waits for a fence of 0 (message model, earlier)             requests of one head out of queue order, after
                                                                    12,962 states
the core side runs only in idle, the earlier core side instead      the core side runs while the NoC side
(message model, earlier)                                            acknowledges, after 6,161 states
a finish request waits for the older group's read-back (pipeline)   word quantized with the parameters of another
                                                                    group, after 246,543 states
a leftover read waits for a feed of at most one word (pipeline)     quantizer feed overflow, after 21,459 states
=================================================================== ===============================================

Without ``ack_seen`` the core side could see the acknowledge of the round that follows a core reset in release at
its first edge in request, and leave request at the edge at which ``drop`` rose, so that neither side flushed and
a write from before the reset went out after it. This needs the acknowledge within one ``clk_core`` period of the
request, which the synchronizers do not allow, and the model of a12daf0 passed only because it held the core reset
until ``drop`` was seen. Without the order between ``drop`` and the request, ``u_drop_sync`` still showed ``drop``
set from a round for a core reset when the NoC side acknowledged the round for a later NoC reset, so the NoC side
flushed its read pointers while the core side kept its write pointers. The other rule-removal checks and the
liveness runs of the earlier models were not repeated for the present ones.

Counterexamples
---------------

Each counterexample is given at the model's size, with the design's figures in parentheses, and it is a directed
case of the bench run named with it. C1 to C7 were found by the models that were written before the RTL, with
the handshake and the decode order that they then had. C8 to C10 were found by the present models, which follow
the RTL, C8 with the core side of the link reset and C10 with the crossings as they were before their fixes.

C1, NoC reset in the cleared state (message model, first handshake)
  In the first version the NoC side raised a request bit on every NoC reset. After a BIST run and its core reset,
  the core side released the crossings and queued two writes of head 1, with the head's decode fetch behind them.
  A NoC reset then asserted while the NoC side was still in clear, and the NoC side raised its request again. The
  core side ran a second round as for a NoC reset and opened the fence, while the NoC side, which had resumed and
  issued both writes, ran it as for a core reset and completed them. The fetch reached AXI before the tail
  write's W beat. A NoC reset that asserts while the NoC side is still in clear now starts no round, because
  everything that it loses is already stale. ``vcq_unit_tb +test=reset_sweep``.

C2, late request (message model, second handshake)
  In the second version the request and the acknowledge were separate bits. A core reset started a round, and a
  NoC reset asserted after the NoC side had seen the core stop. The NoC side cleared and acknowledged, and the
  core side cleared and released before its synchronizer showed the NoC request. When the request appeared, the
  core side started a second round and opened the fence of head 0, while the NoC side again completed the writes
  it had issued, and the fetch of head 0 went out before its tail write had a response. Each side now sends its
  whole state as one Gray-coded value, so the core side cannot see the NoC side in stop after it has seen it in
  clear, and it starts a round only from run. ``vcq_unit_tb +test=reset_all``.

C3, write in the assembler through a NoC reset (message model)
  The prefill group of head 1 ended with ``last``, and its code write entered the beat assembler, so the fence of
  head 1 was 1. A NoC reset asserted, and at the clear the core side set the fence to 0. The write then entered
  the AW FIFO after the release with the fence at 0, and the fetch behind it could have been issued before the
  write's response. At a clear with the core logic out of reset, the fence of a head now keeps one count for a
  write that the assembler still holds. The RTL reaches the same end differently: its fence counts a write only
  when the write enters the write FIFO, and the request port takes no fetch while it holds a write.
  ``vcq_unit_tb +test=reset_noc``.

C4, configuration behind a group that is still in the rotation (pipeline model)
  Head 1 sent a prefill token with ``last``, and the configuration packet followed at once. No group was waiting
  for its read-back, so the packet was taken in the next cycle, but the group of head 1 ended only when its token
  had passed through the rotation, and its requests would have followed the barrier. The packet now also
  waits for any vector in the rotation that ends a group. ``vcq_part_tb +test=config``.

C5, statistics not final after a late beat (pipeline model)
  Head 1 sent a token with ``last`` whose slots arrived after a gap of 4 cycles, and the next vector of head 1
  was offered at once. The head alternation rule allowed it to be taken 8 (32) cycles after the first, but its
  slots then left the rotation right behind those of the first. Its slot 0 needed old word 0, while the
  statistics of the old group became final only 4 (16) cycles after that group's last slot. A vector of a head is
  now taken no earlier than 4 (16) cycles after the last slot of the previous vector of the head entered the
  rotation. At 4 lanes a head's vectors are already 64 cycles apart, so the bench delays the last beat by 20 and
  by 2 x ``SLOTS`` cycles, and only the longer delay brings the two vectors together.
  ``vcq_part_tb +test=single_head``.

C6, leftover read against a paired read (pipeline model)
  Head 1 had a full group that was being read in leftover slots. Head 0 ended a decode step at k = 0 and then
  started a prefill sequence. In the cycle before the new token's slot 0 left the rotation, a leftover read of
  head 1 went to the quantizer, and slot 0 then needed old word 0 of head 0, so the quantizer would have been
  given words in two successive cycles. A leftover read is now not issued when the rotation output needs an old
  word in the next cycle. In the design a prefill token waits until a decode group of its head has been read
  back, so the bench also pairs reads with a full group of head 0 beside the leftover read-back of head 1.
  ``vcq_part_tb +test=decode``.

C7, parameters replaced during a read-back (pipeline model)
  Head 1 ended a decode step at k = 1, which left a group of two tokens to read back. A prefill sequence of head 1
  then started with a token that had ``last``. Its slots read old token 0 and it ended a group of one token while
  old token 1 was still unread. Its statistics became final and replaced the parameters that old token 1 still
  needed, so the read-back could not end and the next packet of head 1 waited for ever. Such a group is now
  finalized when the older read-back ends, and the head takes no vector until then. ``vcq_part_tb +test=switch``.

C8, core reset in the release state (message model)
  The prefill group of head 1 ended with ``last``, and its write entered the request port. ``rst_noc_n``
  asserted, the core side entered request, and the NoC side saw the request and acknowledged. The core side saw
  the acknowledge and the NoC request bit, the NoC reset was released, and the NoC side cleared its request bit.
  The core side entered release, saw the settling count end and ran again, and the write entered the write FIFO.
  The NoC side saw the request fall, dropped its acknowledge and ran again. ``rst_core_n`` then asserted while the
  core side still saw the acknowledge. The core side went back to request and, because it saw the acknowledge,
  cleared the write pointer of the write FIFO at its next edge, while the NoC side was running. In the design the
  NoC side stops only when it sees the new request, through its own synchronizer, and the cleared pointer reaches
  it through another synchronizer about one ``clk_core`` cycle later. If the pointer wins that race, the NoC side
  sees the write FIFO as not empty and issues a stale entry on AXI. The first write can enter the write FIFO 2 cycles
  after the core side runs in release, 4.4 ns after it entered release, and the core side sees the acknowledge
  fall 4.2 to 5.9 ns after it entered release, so the window is reached only when the synchronizers take their
  longest time.

  The core side now runs again only in idle, which it enters once it sees the acknowledge fall. It leaves the
  crossings alone in release, and a core reset there waits in release until it sees the acknowledge fall before it
  enters request, so no clear acts on the acknowledge of the round that has just ended. That wait matters since the
  write and fetch FIFOs keep their pointers through a round for a NoC reset alone (a12daf0). The cleared NoC pointers change before the
  acknowledge falls and cross through synchronizers of the same depth, so they have settled in the core side's
  view by the time it runs. The ``vcq_message`` run of ``make model`` reaches the case (its cover of a core reset
  in release while the acknowledge is still seen) and passes, and its invariant that the core side does not run
  while the NoC side acknowledges fails at once with the earlier core side (Results).

  The bench case, ``reset_release``, has 90 trials. In each, every partition sends a prefill group that ends with
  ``last``, and its writes are held at the merge under a NoC reset. During the reset ``clk_noc`` is shifted so that
  one of its edges comes 0.044 to 0.756 ns before a ``clk_core`` edge, in 9 steps, and ``rst_noc_n`` is released
  just after that ``clk_core`` edge. ``rst_core_n`` then asserts for 16 cycles, 4 to 13 cycles after the release,
  so that at each step it falls in every cycle from the entry to release to about 2 cycles after the core side
  runs again. The writes from before the core reset may be completed or lost. Once no write is open on
  AXI after the reset, any write that was not requested after it fails the run, and fresh traffic is checked
  bit-exactly after the 10 trials of each step. The run has late synchronizers on (Mombasa-VCQ specification,
  Verification), and the bench, which sees only the ports, does not assert that the core side stays stopped
  while the NoC side acknowledges.

  With synchronizers that resolve at their second edge and crossings with no delay, the core side enters idle 4 or
  5 cycles after it enters release, and it has seen the acknowledge fall before the earlier core side could have
  put its first write into the write FIFO. The window of the earlier core side opens only when a synchronizer
  resolves a cycle late and a crossing takes nearly its 800 ps bound. The run passes with the earlier
  ``vcq_link_reset`` as well, with or without late synchronizers, and the message model remains the check of C8
  itself. The rule that C8 broke is asserted in the FIFO and link test of ``make unit-tests``, which fails on the
  earlier link reset with late synchronizers and passes on the present one.
  ``vcq_unit_tb +test=reset_release``, in the run ``+test=reset_sweep+reset_release``, and ``vcq_async_fifo_tb``.

C9, clear too late for the next group (pipeline model, 4 slots a word)
  In a run with 2 tail words of 4 slots, head 1 had three records. Its middle group ended while its oldest group
  was still being read back, and the finish request of the middle group's last channel group waited until the
  read-back passed that channel group of the oldest group's last token. The first vector of the new group was
  taken 2 x ``SLOTS`` cycles after the previous one, and its first slot left the rotation in the cycle after the
  last finish request, before the head had been cleared. The statistics would have accumulated the new group onto
  the old one. In the design the last slot of one group and the first slot of the next group of a head are at
  least ``SLOTS`` - 1 cycles apart (31 as built, 15 at 8 lanes). The read-back word that the request waits for is
  read at slot 4w of the last token and reaches the quantizer within three feed words, 12 cycles as built (6 at 8
  lanes), and the request, the end of accumulation and the clear take about 3 more. The model, at 7 cycles, was
  too small for this margin, and the present model has words of 2 slots. The RTL asserts the clear at the first
  slot of every group, so every bench run checks it.

  The bench case, ``clear_margin``, runs 8 rounds, 4 for each head. In each round one head sends three groups at
  its full rate, one vector per 2 x ``SLOTS`` cycles, and the other head sends a sequence of 8 to 24 tokens that
  starts 0 or 2 tokens later. It is read back in the idle slots of the busy head, so that the quantizer feed is
  loaded while the last finish request of the middle group waits for the read-back of the oldest group. In two
  rounds of each head the final beat of the middle group comes ``SLOTS`` cycles late, so that the next group
  follows its last slot as closely as the spacing allows. The least distance from the last finish request of a
  group to the first slot of the next group of its head is 25 cycles, and 24 cycles from the clear, the same least
  distances as in ``+test=prefill`` and ``+test=virus``. These distances were measured at 4 lanes with a probe on
  ``vcq_seq`` that is not part of the repository. The bench itself prints no distance. A late clear fails it
  through the assertion at the first slot and through the codes and scales, which it checks bit-exactly. The margin
  at 8 lanes has not been measured. ``vcq_part_tb +test=clear_margin``, in the run ``+test=prefill+clear_margin``.

C10, kept write taken before the fence load ends (message model, crossings of a12daf0)
  The prefill group of head 1 ended with ``last``, and its write entered ``u_w_fifo`` (``w_push``), so the fence
  of head 1 was 1. ``rst_noc_n`` asserted before ``vcq_axi_write`` had popped it, so the write was kept. The core
  side saw the reset through ``u_noc_seen_sync`` and entered request, ``core_run_q`` fell, the NoC side saw the
  request and raised ``ack``, and the core side saw ``ack_sync``. ``drop`` stayed low, so neither side flushed the
  write FIFO. The NoC reset was released, ``noc_need`` fell, and the core side entered release. The NoC side saw
  the request fall and dropped ``ack``, and at its next edge ``noc_run_q`` rose. The write FIFO was not empty, so
  ``w_pop`` took the write into the output entry of ``vcq_axi_write`` and presented it on AW and W. The core side
  then saw ``ack_sync`` fall, entered idle and raised ``core_run_q``. While ``link_was_running`` was still low the
  merge loaded the fence of head 1 with ``held``, which counts from ``rd_bin_sync``, and the pop had already
  reached that view, so the fence became 0 while the write was on AXI. Its B response then finds the fence at 0
  (the merge's assertion), and the fence wraps to 31, which closes head queue 1 to writes and fetches until the
  link next stops. With a second write of the head in flight, the fence reaches 0 after the first response, and a
  fetch can pass it before the second. The read return fails the same way: ``pending & kept`` drops a kept fetch
  that the NoC side has popped and issued on AR, the fetch ends in error at its partition, and its R beats then
  arrive with no fetch outstanding (the model's run with the fence part of the change alone).

  This needs no unusual timing. The NoC side pops two ``clk_noc`` edges (1.6 ns) after ``ack`` falls, and the pop
  reaches ``rd_bin_sync`` at the second ``clk_core`` edge after it. The last load takes ``held`` after the fourth
  ``clk_core`` edge after ``ack`` falls: two for ``u_ack_sync``, one to idle and one for ``core_run_q``. With both
  synchronizers resolving at their second edge and no delay on the crossings, the pop is in that view at every
  phase of the two clocks. For example, with ``ack`` falling at 0 and ``clk_core`` edges at 0.10, 0.99, 1.88, 2.77
  and 3.66 ns, ``ack_sync`` falls at 0.99, the core side enters idle at 1.88 and runs from 2.77, the pop at 1.6 ns
  reaches ``rd_bin_sync`` at 2.77, and the load at 3.66 ns takes it.

  The change first found loads the fences in ``vcq_merge``, and applies ``kept`` in ``vcq_rdret``, only at the
  edges at which ``core_clear`` is high, and holds them while the link is down otherwise. ``core_clear`` is high
  only while the core side is in request and sees the acknowledge, so the NoC side is stopped, and the last load is
  made before the NoC side can run again. The RTL now does this from copies of ``core_clear`` and ``core_flush`` a
  cycle late near the fences and the read return, loads zero and ends every outstanding fetch in a round that
  flushes, and holds the request for one edge after the acknowledge is seen (``ack_seen``), so that the clear
  lasts two edges and the second of them sees the NoC side's last read pointer settled even when one bit of it
  was late. The present model passes with it (Results). On the loads of a12daf0 the unit bench failed in three runs,
  ``+test=reset_noc+reset_stop`` with the merge's assertion of a write response for queue 8 with no write
  outstanding, and ``+test=reset_sweep+reset_release`` and ``+test=reset_all+reset_waiting`` with the read
  return's assertion of read data with no fetch outstanding. The merge and read-return tests of ``make
  unit-tests`` fail on a copy that loads whenever the link is down.

Decisions
---------

The documents leave the following open, and the models take these choices.

* ``rst_noc_n`` also resets the AXI subordinate, which answers no transaction issued before it. A subordinate
  that kept them would send B and R responses that the NoC side no longer expects.
* The BIST hold acts on the merge and read return as a core reset does. The edge registers are held too, so no
  credit pulse reaches the engine during a run.
* A reset is released only after its own side has cleared its pointers in a round that the other side
  acknowledged. A core reset also lasts until the merge and read return have entered reset. A NoC reset also
  lasts until the core side has seen it through ``u_noc_seen_sync`` and has seen its request bit and, when it
  asserted during a release, until the NoC side has seen that round's request fall. This is what the minimum
  lengths of the specification cover (Resets, Minimum lengths).
* The NoC side clears its pointers at the first edge after its acknowledge rises, and the core side sees the
  acknowledge only after that, because its synchronizer needs two of its edges. The model therefore lets the core
  side see a rising acknowledge only once the NoC side has cleared the pointers that the round clears.
* At the clear of a round each fence is loaded with the writes of its head in the write FIFO, and an outstanding
  fetch is marked as lost unless the fetch FIFO holds it. The RTL does both a cycle after the clear, and the
  model at the core edge of the clear (What it leaves out). The RTL issues a beat a cycle after its grant, so no
  beat is counted in the first cycle after a stop, and the model stops counting at the core edge.
* The NoC side stops in the step in which ``rst_noc_n`` asserts. In the RTL its run flag falls at the next edge,
  and a write popped in that cycle is lost with the reset, as one in the output registers is.
* An R error on any beat of a fetch ends the fetch at once with ``rr_last`` and ``rr_valid`` low, and the rest of
  its burst is dropped.
* "Work from earlier tokens that is not yet queued" includes a vector in the rotation that ends a group, and "all
  earlier work of head h" before a decode step includes a head-h vector in the rotation and statistics still to be
  finalized. In the RTL both follow from the records, which are closed when the vector that ends them is taken.
* The spacing between two vectors of one head is counted from the last slot of the earlier one. This assumes that
  the rotation's latency from a vector's last slot in to its first slot out is the same for every vector.
* Where the RTL arbitrates between the heads (leftover reads, finish requests, clears, the scale writer), the
  models accept either head.
