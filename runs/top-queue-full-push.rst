Top: a push in the cycle of a take from a full queue
====================================================

The interface specification (Registers, Where requests meet) says that a
push in the cycle in which the sequencer takes a segment from a full queue is
accepted, as the design review decided (row F8). No run reached that cycle,
so the run ``queue_race`` was added: it fills the queue with 65 heads that
wait for their lead windows and 191 fillers, and at each of 64 takes from
the full queue pushes one late segment, the push swept one core cycle at a
time over 48 leads around the take. Each outcome is read from STATUS
(level 256 and full for an accepted push, 255 for a dropped one), a dropped
push is pushed again, and the counts and every sample are checked against
the reference model.

The run passed on the frozen RTL, but a probe of the queue's signals, made
outside the committed files, showed the push in the exact take cycle
dropped and counted:

.. code-block:: text

   take 1 push_valid 1 ready 1 write 0 dropped 1

The queue's ``full`` is its registered count, which still reads 256 in the
cycle of the take, so ``push_write = push_fire && !full`` refused the push.
At the ports this only moves the boundary between dropped and accepted
pushes by one core cycle, and the register port reaches the queue through an
asynchronous crossing, so no port-level check can aim at that cycle. The
run's own checks (dropped leads above every accepted one, every lead hit,
the counts and the samples) hold either way.

Fix
---

The RTL change, against the freeze, has the review's row as its reason:
the queue now writes a push in the cycle of a take from a full queue
(``push_write = push_fire && (!full || take)``, and a push is dropped only
when no take frees a word). The word it writes is the head's, which the
prefetch read before the head could be taken, so no queued segment is lost.
With the change the same probe shows the push at the take accepted, the
bench passes all eleven runs (``signoff run --only design,bench``, 74 s),
and the top's flow closes with setup +63.4 ps and hold +10.0 ps at its own
extraction, against +65.6 and +10.0 before. The runs table in this folder
names the sign-off runs of both levels that include the change.

What is not covered: the committed bench cannot tell the fixed RTL from the
frozen one, since the difference lies in a cycle that the ports cannot aim
at. The outcome in that cycle rests on the probe and on the argument above.
