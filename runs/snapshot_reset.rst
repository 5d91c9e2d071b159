Snapshot crossing under a core reset
====================================

The status snapshot crosses from the core to the ring under a four-phase
handshake with held data. The core side of that handshake took the core
reset. A core reset that fell after the ring's acknowledge synchronizer had
sampled the acknowledge cleared it, while the ring side kept its request up
until its capture two ``ring_clk`` edges later. After the release the core saw
the request still up, took a second snapshot, and loaded the hold registers
with the cleared counts close to the edge at which the ring node captured
them. In the RTL the value read then flipped between the old and the cleared
counts as the reset moved by a nanosecond or two. In silicon the capture flops
would sample bits in motion.

The mend
--------

``u_handshake_reset`` releases the ring reset on ``clk``. The request
synchronizer, the take and the acknowledge of the snapshot's core side take
it in place of the core reset, so a core reset never clears an acknowledge
that the ring side has sampled, and the hold registers load once for each
request. The take is held back by the lane reset, which asserts on a ``clk``
edge, so a snapshot that is not yet taken when the core reset comes waits for
the release. The status counters take the lane reset too, so the edge that
loads the hold registers sees either the counts or zero, never a counter
being cleared between edges. The table handshake was read for the same
fault. Its core side still takes the lane reset, because it drives the table
SRAMs, and an access that the core had acknowledged just before a core reset
is performed once more. The ring holds the command while its request is up,
so the repeated read loads the same entry and no bit of the read hold
changes while the ring node captures it. The configuration staging is loaded
only while the request and the synchronized acknowledge are both low, so a
core reset cannot reload it during a capture.

The bench
---------

The ``core_reset`` run ends with 20 snapshots, each met by a core reset of
two ``clk`` cycles (15.1 ns) that falls 0 to 38 ns, in steps of 2 ns, after
the first ring edge that samples the acknowledge. Before each, the lanes send
two hit words outside any event, so that ``DISCARD_WORDS`` is not zero. Every
counter read after the snapshot must equal the counts read just before it.
Built with Verilator from the RTL of commit 739bc4b (the fault) and of commit
0200923 (the mend), with the same bench:

::

   739bc4b: snapshot under core reset: 20 reset moments, 17 counter reads changed
            BENCH FAIL: 17 errors in run core_reset
   0200923: snapshot under core reset: 20 reset moments, 0 counter reads changed
            BENCH PASS

On the faulty RTL the resets that fell 0 to 18 ns after that edge (10 of the
20) read cleared counts, and the later ones read the held counts, because the
second load then came after the capture. The message of commit 0200923 says
that every moment failed. That was read from a run that the bench's watchdog
stopped after ten moments, and is wrong.
