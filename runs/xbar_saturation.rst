Crossbar saturation
===================

The crossbar cycle model was run at commit ``8627b01`` to check that the
planned input buffers carry the specification's 0.75 visits per cycle per
walker. Every walker offers a visit in every cycle, each to one of the
tile's eight banks chosen uniformly, and the ingress offers nothing. The
model follows the planned timing: a visit written into its input buffer is
allocated in the same cycle, the grant is registered at the next edge, the
entry crosses the switch into the output register one edge later, and that
register writes the bank queue. Allocation is one pass of iSLIP whose
pointers move only on an accepted grant. Each bank queue has 32 credits, pops
one entry per cycle and returns a credit seven cycles after it was spent.

You can repeat the run with::

   python3 model/xbar_saturation.py --cycles 100000 --warmup 10000 --seed 1

Results
-------

The rates are visits accepted per cycle per walker over 100,000 cycles after
10,000 cycles of warm-up.

.. list-table::
   :header-rows: 1

   * - Input buffer
     - Mean
     - Lowest walker
     - Highest walker
   * - 16 entries, oldest entry for the granted output (planned)
     - 0.778
     - 0.773
     - 0.781
   * - 8 entries, oldest entry for the granted output
     - 0.706
     - 0.704
     - 0.708
   * - 16 entries, FIFO
     - 0.618
     - 0.616
     - 0.620
   * - 8 entries, FIFO
     - 0.619
     - 0.616
     - 0.621

The planned buffer meets 0.75, and the 8-entry buffer does not, which
confirms the change to 16 entries. The FIFO inputs stay at the head-of-line
limit whatever their depth. With seed 2 the planned buffer gave 0.776, so
the spread between seeds is about 0.002.

The margin over 0.75 is 0.028, smaller than the plan expected (it quoted
0.82 for this buffer). A variant of the model that frees a buffer slot at the
grant edge, a cycle earlier, gained only 0.006, so the hold until the switch
is not the cause. The bank queues and credits never limited the rate.

RTL unit bench
--------------

The crossbar RTL was then measured in a unit bench that drives every input
with a visit in every cycle, each to one of the eight banks chosen
uniformly. Every queue pops one entry a cycle and returns its credit three
cycles later. A rate is the visits accepted per cycle per input over 20,000
cycles after 2,000 cycles of warm-up, with seed 1. The ingress is driven in
the first column and idle in the second.

.. list-table::
   :header-rows: 1

   * - RTL
     - W
     - All inputs
     - Walkers alone
   * - one pass of iSLIP (commit ``b697022``)
     - 8
     - 0.731
     - 0.784
   * - with the reservation step (commit ``b2c490f``)
     - 8
     - 0.823
     - 0.898
   * - with the reservation step (commit ``b2c490f``)
     - 4
     - 0.996
     - 1.000

With the walkers alone the one-pass RTL agrees with the model to within
0.006. With the ingress driven as well it falls to 0.731, under 0.75, a case
that the model had not tried. The reservation step of commit ``2a959a6``,
which lets a second allocator match inputs and outputs for the following
cycle, lifts the nine-input rate to 0.823. At four walkers the five inputs
seldom collide, and nearly every offer is taken. All three builds delivered
every visit in order and took four cycles from walker register to queue for
every input and output pair. ``make xbar-latency`` checks the latency in the
repository.

The tile testbench's ``test=workload`` gives ``FIGURE visit_rate 0.9729`` at
commit ``b2c490f``, which is the measurement that counts.

Not checked
-----------

The ingress and the egress are idle in the model, as they are in the
throughput run, whose destinations are all local. The walkers' own gaps
between vertices are left out, so every walker offers more than it will in
the workload. The model has no reservation step.

The unit bench is not in the repository, so the RTL rates above cannot be
repeated from a checkout. Its credit check failed once at W = 4, because it
held bank 2 while entries of the previous test were still in the bench's
queue model. With 50 idle cycles before it, bank 2 took exactly its 32
credits.
