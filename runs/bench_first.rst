===================
Bench: first pass
===================

The self-checking bench ran its nine runs on the RTL (run B-1), built with
Verilator. Every run passed, in about 4 s together once built. The build
takes about 25 minutes, almost all of it in compiling the generated C++
of eight slices.

===============  ========  ==========================================
Run              Result    Figure
===============  ========  ==========================================
workload         pass      throughput_gbps 382.3 (goal at least 400)
same_address     pass      same_address_cycles 8 (goal at most 16)
fp32             pass
special          pass
lifecycle        pass
registers        pass
backpressure     pass
resets           pass
mbist            pass
===============  ========  ==========================================

The workload missed its goal. In its window of 5,143 cycles the bench held
``ctb_valid`` low for 1 cycle and ``ctb_ready`` was low for 1,047. The
first reading blamed drains that issue alone when the next update is in
their own bank. The cause was the credit loop instead. With fan-in 2 each
slice takes about 1.25 queue entries a cycle (0.83 updates and 0.42 drain
operations), and a credit came back seven cycles after it was charged,
because the slice registers its credit return and the top registered it
once more. Eight credits then cover only about 1.14 entries a cycle. The
top now counts the slice's registered return directly (run B-2).

==================  ============  ============
Figure              B-1           B-2
==================  ============  ============
throughput_gbps     382.3         415.8
same_address        8             8
runs passing        9 of 9        9 of 9
==================  ============  ============

Run B-2 is ``signoff run --only bench`` on commit 249fca6 with that one
change to the ingress, which was then committed. The timing of the new
path, from the slice's credit flop through the top's counter to
``ctb_ready``, has not been read yet.

The first sign-off build of the bench failed to compile, because
Verilator's split output declared a function with a queue passed by
reference outside its class. The queue is now passed by value-result.
