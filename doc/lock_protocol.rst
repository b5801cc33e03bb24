5.1 Models
----------

The lock protocol and the lock pipeline are checked with two Murphi models in
``model/``, which ``make model`` builds and runs. Both use the smallest size at
which requests collide: two buckets in one counter row (lanes 0 and 1 of row
0), three threads on two ports (threads 0 and 1 on port 0, thread 2 on port 1)
and tickets of 2 bits, which wrap after four releases. The dispatcher draws a
ticket for any idle thread and bucket. A thread then sends LOCK, waits for its
grant and sends UNLOCK with the same bucket and ticket. Two faults are
injected, at most once per run each: a thread repeats its LOCK while it waits
for the grant, and a thread sends its UNLOCK twice.

``lock_messages.m`` models the protocol as messages. Each port has a request
queue of depth 3 in acceptance order and a grant queue of depth 2. The lock
unit takes the head of any port in any order and handles it in one step. A
grant that its thread does not expect is an error.

``lock_pipeline.m`` models the lock unit cycle by cycle as section 2.6 gives
it. It holds the port request registers, the arbiter with its round-robin
pointer, the stage 2 register, the macro row with its byte lanes and its
registered read data, the stage 3 register with the forwarded row and the
match register, and the waiter table indexed by port and thread. A read of
the row that is written on the same edge is undefined (Murphi ``undefine``),
and every lane of the row that cycle 2 takes is checked to be defined. A
reference lock unit, identical to that of the message model, handles each
operation when the arbiter takes it, and the pipeline must reach the same
result.

The following items are left out of both models:

* reset and the init sweep (both models start after the sweep, with
  now-serving zero),
* a second counter row, so the row compare of the forwarding path is always
  equal and the testbench must cover unequal rows,
* the port grant register and the core, because a grant reaches its thread
  at the edge that ends cycle 3,
* the next-ticket macro, because the dispatcher draws atomically,
* headers, DONE, retry and the latency limits.

5.2 Checks
----------

The following table gives the properties and the model that checks each.

============================================================ ======== ========
Property                                                     Messages Pipeline
============================================================ ======== ========
At most one holder per bucket                                yes      yes
The holder's ticket equals now-serving of its bucket         yes      yes
Grants of a bucket in ticket order                           yes      yes
No grant that its thread does not expect                     yes      yes
A dropped request changes no state                           yes      yes
The repeated LOCK and the copied UNLOCK are dropped          yes      yes
No valid LOCK or UNLOCK is dropped                           yes      yes
Grant, drop and now-serving row equal the reference unit     no       yes
No undefined read data is used                               no       yes
At most one waiter matches a release, one grant per cycle    no       yes
Waiter table and row equal the reference when idle           no       yes
No state without a next step (deadlock)                      yes      yes
From every state, each waiting thread can still be granted   yes      yes
============================================================ ======== ========

The last property is a Murphi ``liveness`` check for each thread. It states
that from every reachable state a state is reachable in which the thread no
longer waits.

5.3 Results
-----------

The following table gives the result of ``make model`` on four threads, with
the figures that the verifiers print.

=================== ========== =========== ======= ==============
Model               States     Rules fired Time    Result
=================== ========== =========== ======= ==============
``lock_messages``   3,178,936  11,538,768  48 s    No error found
``lock_pipeline``   5,350,712  13,719,992  62 s    No error found
=================== ========== =========== ======= ==============

Buckets are a Murphi scalarset, so states that differ only by swapping the
two buckets are counted once. A run that passes five minutes, stops with an
error or prints no result fails ``make model``.

5.4 Decisions
-------------

The models fix the following rules, which the RTL follows.

1. Each waiter entry is free, waiting or holding, with the bucket and ticket
   of its thread. A LOCK granted at once and a waiter picked on a release both
   leave the entry holding. An accepted UNLOCK frees it.
2. A LOCK is dropped and counted when the entry of its port and thread is not
   free, so a thread that waits or holds never receives a second grant.
3. An UNLOCK is accepted only when the entry of its port and thread holds the
   same bucket and ticket. Any other UNLOCK is dropped and counted. Both
   models show that the holder's ticket always equals now-serving, so an
   accepted UNLOCK writes ticket + 1 into its lane and compares the waiters
   against ticket + 1. Neither value needs the macro's read data.
4. A release matches every waiting entry of the same bucket whose ticket is
   the UNLOCK's ticket + 1. A LOCK that waits writes its entry at the edge
   that ends its cycle 2, which is the edge at which the next operation enters
   cycle 2, so a release right behind it compares against the new entry. A
   LOCK right behind a release takes the forwarded row instead.
5. Stage 3 holds the whole 64-bit row as it stands after its operation. An
   operation in cycle 2 takes that row instead of the macro's read data when
   both rows are equal. The macro is written at the edge that ends cycle 2,
   so only the next operation can read a row on the edge that writes it, and
   stage 3 is the only stage that needs forwarding. The row compare is made
   in cycle 1, against the operation then in cycle 2, and registered.
6. The match register is taken at the edge that ends cycle 2 and the picked
   entry turns holding at the edge that ends cycle 3. The acceptance of the
   UNLOCK is registered beside the match register and applied to the pick. While the entry still
   waits in cycle 3, no other release of its bucket can be accepted, because
   its thread is the next holder.
7. Cycle 3 grants either the LOCK that was granted at once or the waiter that
   the release matched, so at most one grant leaves per cycle. Tickets of a
   bucket are unique, so at most one waiter matches. The pick still takes the
   lowest index, so a forged ticket cannot give two grants in one cycle.
8. The arbiter takes UNLOCK before LOCK and serves ports of one kind in
   round-robin order. The message model lets the lock unit take any port
   first, so the protocol does not depend on that order.

Rules 1 to 3 change the rules of HLB Interface, section 4.2, in two cases that
the lock usage rule excludes. A thread that holds a lock and sends LOCK now
has it dropped, and an UNLOCK from a thread that does not hold the bucket is
dropped even when its ticket equals now-serving. The thread field of UNLOCK
is therefore checked.

5.5 Counterexamples
-------------------

The planned rules were checked first, and the decisions above follow from
what that run found. Each model was also run on copies with a fault put in
on purpose, which must fail. The following table gives each counterexample
and the testbench case that repeats it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Model and input
     - Counterexample
     - Testbench case
   * - Messages, planned rules
     - Thread 0 sends LOCK (bucket 1, ticket 0) twice. The first is granted at
       once, the thread takes the grant, sends UNLOCK and then LOCK (bucket 0,
       ticket 0). The repeated LOCK finds no waiting entry and now-serving
       still equal to its ticket, so it is granted again, and the thread takes
       that grant for its LOCK of bucket 0 ("grant that the thread does not
       expect"). Fixed by rules 1 and 2.
     - ``test=errors``: a thread sends LOCK twice, the first granted at once,
       then UNLOCK and LOCK of another bucket that is held by a second thread.
       Exactly one grant comes before the second thread's UNLOCK, and
       LOCK_DROPPED advances by one.
   * - Messages, UNLOCK accepted on the ticket alone
     - Thread 0 sends UNLOCK (ticket 0) twice. The first is taken, and thread
       2 on port 1 takes tickets 1, 2 and 3 in turn while the copy waits.
       Now-serving wraps to 0 and the copy is accepted ("stray UNLOCK advanced
       now-serving"). With 8-bit tickets this takes 256 releases of one
       bucket. Fixed by rule 3.
     - ``test=errors``: an UNLOCK from a thread that does not hold the bucket,
       with the ticket equal to now-serving, is dropped, and UNLOCK_DROPPED
       advances by one. A repeated UNLOCK is dropped.
   * - Pipeline, no forwarding
     - Thread 2 waits for ticket 1 of bucket 1 while thread 1 holds ticket 0.
       Thread 1's UNLOCK writes the row at the edge that ends its cycle 2, and
       thread 2's repeated LOCK is taken by the arbiter in that same cycle,
       so its read data is undefined ("undefined read data used").
     - ``test=lock``: UNLOCK followed in the next cycle by LOCK of the same
       bucket and by LOCK of the other bucket of the row (buckets 8 and 9).
       ``test=errors``: a repeated LOCK right behind the release of its bucket.
   * - Pipeline, match against the old now-serving value
     - Thread 2 holds ticket 0 of bucket 1 and thread 0 waits for ticket 1.
       The release of ticket 0 compares the waiters against 0 instead of 1,
       and thread 0 is never granted ("grant differs from the reference").
     - ``test=lock``: three threads wait on one bucket with consecutive
       tickets, and each release grants exactly the next ticket.
