CI with steps side by side
==========================

``make ci`` ran its 17 steps one after another and took about an hour. From
commit ``2973b1f`` it starts each step once the steps that it needs have
ended, at most four at a time (``CI_JOBS``), each at the thread count that
its own target pins. A step whose earlier step failed is not run and counts
as failed. The first parallel run failed ``place`` and ``finish`` because
two steps rewrote one content stamp at once; ``e87dbfe`` writes stamps and
memory views race-free.

Both runs below are ``bash .ci/run`` in a fresh clone with an empty HOME. The
serial run is the one at ``29630e6``. The parallel run is at ``d042574``,
with the crossbar fix, and ran beside a sign-off run of four to six jobs on
the same 15-core machine, so its step times are longer than they would be
alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Serial (s)
     - Side by side (s)
   * - ``ci-lock``
     - 2
     - 1
   * - ``ci-function``
     - 705
     - 749
   * - ``synth``
     - 87
     - 59
   * - ``equiv``
     - 34
     - 42
   * - ``place``
     - 79
     - 94
   * - ``equiv-layout``
     - 36
     - 58
   * - ``ci-early``
     - 1,072
     - 1,001
   * - ``ci-layout``
     - 166
     - 143
   * - ``check_floorplan``
     - 32
     - 38
   * - ``check_vt_share``
     - 3
     - 3
   * - ``finish``
     - 1,294
     - 1,256
   * - ``equiv-final``
     - 38
     - 40
   * - ``check_routed``
     - 0
     - 1
   * - ``check_bumps``
     - 1
     - 2
   * - ``scan-shift``
     - 23
     - 17
   * - ``netlist-bist``
     - 40
     - 28
   * - ``netlist-reset-x``
     - 1
     - 2
   * - whole run
     - 3,620
     - 1,457 (24 min 18 s)

Both runs ended ``17 passed, 0 failed``. The critical path is synthesis,
placement and the layout flow (``finish``, 21 minutes), with the early
sign-off (17 minutes) and the functional sign-off (12 minutes) beside it. No
step was dropped or changed.

A second fresh-clone run at ``0ae7606``, with the ECO stage of ``526a023``
and nothing else running on the machine, passed all 17 steps in 1,470 s
(``finish`` 1,309 s, ``ci-early`` 1,080 s, ``ci-function`` 729 s). Its final
DEF is byte for byte the one that the release sign-off run judged.

Release 1.1 adds three steps after ``finish``: ``port-eco`` (the port net
ECO and its GDS), ``check_port_nets`` and ``frozen`` (sign-off's lock and
frozen checks of the ECO's layout against release 1.0's), and
``check_routed`` now reads the ECO's log too. A fresh-clone run at
``54ceea0`` passed all 20 steps in 2,646 s, beside a whole sign-off run of
eight jobs on the same machine: ``finish`` 1,794 s, ``port-eco`` 286 s,
``frozen`` 316 s, ``check_port_nets`` 16 s, ``ci-early`` 1,371 s,
``ci-function`` 1,042 s. The new steps lengthen the critical path by about
ten minutes. With the machine alone, where ``finish`` took 1,309 s at
``0ae7606``, that path (synthesis, placement, the layout flow, the ECO and the
frozen check) comes to about 33 minutes; a run alone was not made.
That clone rebuilt release 1.0's ``final.def`` and ``final.odb`` byte for
byte.

Release 1.2 adds three steps: ``sensor-channel`` (the sensor channel ECO
and its GDS), ``check_channel`` and ``views-check-lef`` (the abstract and
its check), and the netlist simulations, ``check_port_nets`` and ``frozen``
now wait for release 1.2's layout. A fresh-clone run of ``bash .ci/run``
at ``c7c6104``, with an empty ``HOME`` and nothing else running on the
machine, passed all 23 steps in 613 s (10 min 13 s): ``finish`` 329 s,
``ci-function`` 256 s, ``ci-early`` 254 s, ``sensor-channel`` 85 s,
``port-eco`` 76 s, ``frozen`` 85 s. The steps took a fraction of their
earlier times on this machine, ``finish`` 329 s against 1,309 s at
``0ae7606``, with the same tool versions; the cause was not looked into.
Its layouts equal those of the working build byte for byte (``final.def``
and ``final.odb`` of releases 1.0, 1.1 and 1.2).
