Integrated RTL against the testbench
====================================

The first sign-off bench run on the integrated RTL (commit 10eb0fb) failed
all eleven runs, most with:

::

   Assertion failed in arq_bench.ArqBench.monitor_ack.ack_timely: no ACK header
   within 11 cycles of the frame end accepted at cycle 82

Each level had passed its own bench alone. The parser's flow decode and its
frame-end mark were combinational logic of the ingress pins only. The bench
drives those pins through a virtual interface, and the simulator evaluated
that logic once at start-up and never again, so every LPDU went to slice 0 as
local flow 0 and no frame end reached the ACK builder. The four-state
simulator ran the same RTL correctly.

Fix (b2cb0b8): the decode sits in one block with the beat count, and the
frame end is gated by the accept, with the same logic. A second fault found
on the way: the ACK builder's mirror registers sit behind clock gates, and
with reset low from time zero they saw no clock and kept their power-up
values. The gates now open during reset, as the slice's already did.

After the fix all eleven runs passed (twelve with the saturation run added
in 60c367d): 17.0 cycles per LPDU in, 15.2 out, ACK latency 9 cycles, 5.8 s of
simulation for all runs.
