Protocol models
===============

The asynchronous transmit path and the link's arbitration were model-checked in Murphi before their RTL was
written. Two small models cover them. ``model/murphi/link_async.m`` is a model of the messages between
``u_aq``, ``u_link_tx``, the PHY and the other nodes on the bus. ``model/murphi/aq_pipeline.m`` is a cycle model of
``u_aq``'s transmit pipeline and of the outcome handshake that crosses from the sys domain into the core. Both are
run by ``make model`` with Rumur, outside CI.

Message model
-------------

The message model has one host queue of two packets, each either unicast or broadcast, and the transmit FIFO
between ``u_aq`` and ``u_link_tx``. On the link side it holds the LREQ line, the one request the PHY holds and
the bus state. The other nodes are the destination, which acknowledges with any code or not at all, a cycle
master, a node that sends one request to this node, and a third node whose packet and acknowledge pass by.
Each event has a small budget: two cycle starts, one PHY register write, one bus reset and one link reset. A
message that arrives in a state that does not expect it is an error.

Time is abstract, with three facts from the interface specification kept as guards:

- a subaction gap is longer than any LREQ transfer, and comes only after every acknowledge is due or sent,
- an LREQ transfer that started before a received packet has ended before byte 20 of it,
- the isochronous period ends only after the round that was armed at its cycle start has been sent.

The model checks these properties:

- ownership: the link drives the bus only between a grant and its release, and no receive starts meanwhile,
- data: the outcome that ``u_aq`` records is the acknowledge that the destination sent for that transmission, or
  missing when none arrived whole,
- order: packets reach the destination in commit order, each at most once, and every outcome is for the head,
- bounded retry: no packet is sent more than MAX_RETRY + 1 = 4 times,
- deadlock: every state that is not the end of the scenario has a successor, and from every state a state is
  reachable in which every committed packet has its outcome.

Pipeline model
--------------

The pipeline model runs the core and sys clocks at two to three core edges per sys edge. In the core edge
after a synchronizer input changes, the first stage may take either the old or the new value. The queue SRAM
has four quadlets and the transmit FIFO one entry, the smallest sizes at which the push engine must stall and
the host can write into space that a free has just released. The host writes three packets of one to three
quadlets and commits each one. The model contains these tables:

- the queue SRAM, written by the host and read by the push engine on one port, with the host write first,
- the committed packet lengths (a FIFO in the model, a lengths quadlet ahead of each packet in the RTL's queue
  SRAM), the packets-queued count and the read and write pointers,
- the read pipeline (request, ``rdata_q``, CRC and FIFO write register), so up to three words are in flight,
- the transmit FIFO with the write side's room taken from a pop count that lags by one core edge,
- the outcome toggle and its ``sync_2ff``, the edge detect flop and the held acknowledge field.

The link side pops one word per sys edge, answers a whole packet with busy or complete, and can be reset once.
The checks are the same as in the message model, plus a count that always equals commits less frees and a FIFO
that is never written while full.

Results
-------

Both models pass with the decisions below in place. The figures are for four threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``link_async``
     - 18.0 M
     - 69.6 M
     - 140 s
   * - ``aq_pipeline``
     - 0.25 M
     - 0.48 M
     - 3 s

Each decision is a switch at the top of its model. ``make -C model counterexamples`` turns each one off in turn
and requires the checker to find its counterexample again.

Decisions
---------

Outcome of a transmission, as ``u_aq`` records it in ASYNC_TX_STATUS:

.. list-table::
   :header-rows: 1

   * - link_tx reports
     - u_aq
   * - ack complete or ack pending
     - frees the packet, sets TX_DONE
   * - ack busy_X, busy_A or busy_B
     - sends it again, retries + 1, and after a fourth busy frees it with TX_ERROR
   * - ack data_error or ack type_error
     - frees it with TX_ERROR, no retry
   * - missing
     - frees it with TX_ERROR and the missing bit, no retry, because the destination may have taken it
   * - broadcast
     - frees it with TX_DONE, no acknowledge awaited

``u_link_tx`` reports missing when no acknowledge arrives within ACK_TIMEOUT (10 us), when the acknowledge byte's
low nibble is not the complement of its code or the code is reserved, when a receive longer than one byte or a
status with the subaction gap bit arrives first, on a bus reset while it waits, and for the packet in flight at a
link reset.

Arbitration and the link:

- D1. A grant is never an error. The link sends the acknowledge it owes, else the armed isochronous packet in the
  isochronous period, else the asynchronous head packet when fairness allows and no acknowledge is awaited. With
  none of these it drives ``phy_ctl`` = 00 for one cycle and releases the bus.
- D2. The PHY holds one bus request and a new one replaces it. ``u_link_tx`` forgets its FairReq when it sends an
  ImmReq or IsoReq, on any grant, on a bus reset and on a link reset, and requests again while it still has a
  packet.
- D3. A bus reset clears the held request and the LREQ transfer in flight. The link stops the transfer at the
  status's bus reset bit, starts no request until the status has ended, and sends a cut register access again
  whole. A register write whose stop bit overlaps the status counts as cut. The link ends an acknowledge wait as
  missing, sends no acknowledge owed from before the reset, closes the isochronous round (the link drops a
  packet whose cycle has passed) and opens the fairness interval. The asynchronous head packet stays queued. A good
  packet for this node whose acknowledge the bus reset cuts off stays in its receive queue.
- D4. The outcome flops and a packet-open flag are reset by ``rst_sys_n`` only. Leaving a link reset with the flag
  set, ``u_link_tx`` discards the rest of that packet from the FIFO and reports missing.
- D5. An acknowledge is taken only while the link waits for one, and only as the first receive after its own
  packet. Acknowledges seen at any other time belong to other subactions and are ignored.
- D6. ``u_aq`` has one packet outstanding across both queues, because the outcome carries no packet number. A
  busy packet keeps its place and is sent again before any other packet, a response included.
- D7. No FairReq, PriReq, RdReg or WrReg starts inside a received packet that may need an acknowledge, nor after
  it until the link has started the ImmReq or found that none is due. Such a request would still be on LREQ when
  the ImmReq is due and delay it. A packet for another node or a stream packet needs no acknowledge, so the wait
  ends at its second or fourth byte, but for a broadcast only once it is known not to be a cycle start: at the
  first header byte that differs from a cycle start's (tcode 8), at a header CRC byte that does not match, or at
  its end. For a cycle start that is its end.

Also decided: the PHY takes an undriven ``phy_ctl`` after a grant as the link's release. A link reset closes the
fairness interval until the next arbitration reset gap, and after it the link sends no isochronous packet until
the next cycle start. Each isochronous packet carries its round's cycle number, and the link drops one whose cycle
has passed. Every isochronous reset leaves one abort marker in the transmit FIFO, and the link drops every word up to
it, also after the reset's hold has ended. The models leave isochronous rounds out. The FairReq is sent only in the asynchronous period and never while an
acknowledge or an IsoReq is wanted.

Queue pipeline:

- P1. The packets-queued count takes a commit and a free in one statement (count + commit - free).
- P2. The free (read pointer, count) is written in the same cycle as the outcome clears the
  outstanding flag.
- P3. The acknowledge fields are not synchronized. ``u_aq`` samples them in the cycle its synchronized toggle edge
  is seen. They were set with the toggle and stay stable until the next packet is pushed, so the crossing's
  ``set_max_delay`` of one core period covers them.
- P4. The push engine reads only while the FIFO room seen by the writer exceeds the words already in its read
  pipeline.

An outcome can arrive while the push engine is still reading its packet (D4 after a link reset mid packet). The
push engine finishes that packet before it starts the next one, and ``u_link_tx`` drops its words.

Counterexamples and their tests
-------------------------------

Each counterexample is a directed test of the testbench.

.. list-table::
   :header-rows: 1

   * - id
     - counterexample without the decision
     - test
   * - D1
     - A link reset cuts a WrReg on LREQ after its first four bits, which then read as an ImmReq at S100. The PHY
       grants it to a link that holds no request.
     - Link reset in the middle of a WrReg. The PHY model grants, and the chip must drive one idle cycle and
       release without sending a packet.
   * - D2
     - A FairReq is held, a request to this node arrives and the ImmReq for its acknowledge replaces the FairReq.
       After the acknowledge the link still counts on its FairReq, and nothing is granted again (deadlock).
     - The PHY model withholds the fair grant while the chip has a request queued, then sends the chip a
       request. The acknowledge, a new FairReq and the packet must follow.
   * - D3
     - A FairReq is on LREQ when a bus reset arrives. The link keeps its request flag and never sends the packet
       (deadlock).
     - Bus reset while a FairReq is held and while one is on LREQ. The packet must be sent after the reset.
   * - D4
     - A link reset returns the outcome toggle from 1 to 0, so ``u_aq`` sees an outcome with nothing outstanding.
       With the toggle at 0 and a packet in flight, no outcome comes at all.
     - Link reset while waiting for an acknowledge, in mid packet and just after an outcome. ASYNC_TX_STATUS
       must show one outcome for each committed packet.
   * - D5
     - The destination does not acknowledge, a subaction gap follows, and another node's packet and its
       acknowledge complete pass by. The link, still inside its timeout, reports complete.
     - No acknowledge from the PHY model, then another node's packet and a one-byte ack complete. The status
       must show missing.
   * - D6
     - With two packets pushed, both outcomes toggle before ``u_aq`` samples the first, and the two toggles
       cancel (deadlock). Deeper pushing also sends a busy retry behind the next packet.
     - Two requests committed back to back, the first answered busy and then complete. The bus must carry
       packet 1, packet 1, packet 2.
   * - D7
     - A WrReg that starts after the first quadlet of a cycle start is still on LREQ at byte 20, and the IsoReq
       cannot be loaded.
     - PHY register write requested while a cycle start is received. The IsoReq start bit must still be on the
       pad within five SYSCLK cycles of the last byte, with the WrReg after it.
   * - P1
     - A commit in the same cycle as a free, with the commit taking priority, loses the free, and the count stays
       one above the packets held.
     - A commit over SPI swept over the core cycles around an acknowledge. The packets-queued field must
       return to 0.
   * - P2
     - With the free one cycle after the event, the push engine sees the outstanding flag clear with the old
       pointer and descriptor, and sends the freed packet again.
     - Two requests queued, the first acknowledged complete. Each must appear on the bus exactly once.
   * - P3
     - The acknowledge field passed through its own ``sync_2ff`` lags the toggle by a cycle when the two first
       stages resolve differently, and a busy is taken as complete.
     - Busy followed by complete, repeated at several SYSCLK phases of the acknowledge byte. The retry count
       must be exact.
   * - P4
     - With reads started while the room is above zero, three reads are in flight into one free entry and the FIFO
       is written while full.
     - A 64-quadlet block write request while the PHY model withholds the grant until the FIFO is full. The
       packet on the bus must be whole, with a good data CRC.

What the models leave out
-------------------------

- Real time. The acknowledge timeout, the gaps and the LREQ lengths are ordering guards, not cycle counts. The
  five-cycle limit from cycle start to IsoReq is measured by the testbench.
- The rate at which ``u_link_tx`` drains the FIFO during a packet. The core fills it about nine times faster than
  S400 empties it, so an underrun is not modelled.
- The response queue. ``aq_pipeline`` has one queue, and D6 covers the choice between the two.
- Priority requests and the cycle master role. This node is never cycle master in the models.
- The receive side of ``u_aq`` and the acknowledge decision of ``u_link_rx``, other than that an acknowledge is
  owed after a request to this node.
- PHY register reads, and the data of every packet, which is reduced to its number and word index.
- Counts. Two packets in the message model and three in the pipeline model, with one retry budget of three.
