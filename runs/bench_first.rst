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

The workload misses its goal. In its window of 5,143 cycles the bench held
``ctb_valid`` low for 1 cycle and ``ctb_ready`` was low for 1,047. Each
slice received 2,048 drain operations, so about one cycle is lost for every
second drain: a drain pairs with an update only when the update's row is in
the other bank, which random addresses give half the time. The fix is a
wider pairing window at issue, so that a drain can pair with any of the
first queue entries that is free of hazards.

The first sign-off build of the bench failed to compile, because
Verilator's split output declared a function with a queue passed by
reference outside its class. The queue is now passed by value-result.
