Restart run on the final netlist
--------------------------------

Run of 2026-12-24: ``scripts/restart_netlist.py --threads 3`` at commit
44eb530, with the testbench's test ``restart`` added. The top is the netlist of
run 21 after its fourth ECO round
(``build/mazaruni_rte/results/ihp-sg13g2/mazaruni_rte/eco/6_final.v``), and
each of the four quadrant instances is the partition's ECO netlist
(``build/rte_quadrant/results/ihp-sg13g2/rte_quadrant/eco/6_final.v``). No
part of the design is RTL in this run.

Simulation
~~~~~~~~~~

The two netlists are compiled together with Verilator 5.046 (``--timing``,
two-state). Standard cells are modelled from the functions in the kit's
typical Liberty by Yosys 0.69, without delays. The clock gate cell
``sg13g2_slgcp_1`` (the stop gate in every quadrant and the ``clk_cfg``
gate at the top) has no function in the Liberty, so the latch and AND
model of ``scripts/scan_shift_check.py`` is used. The SRAMs are the kit's
functional models (``FUNCTIONAL``), whose two-port core is the ideal one.
Every flop and memory starts from a random value
(``+verilator+rand+reset+2``, seed 1), and every pass begins with ``rst_n``.

The script binds a probe into every ``rte_quadrant`` instance. It counts the
hit words on ``ev_valid`` and ``ev_data`` at each ``clk_core`` edge at which
``ctl_clk_en`` opens the stop gate, and notes when ``ctl_ready`` rises. A
hit granted into a closed gate therefore counts as lost.

Test
~~~~

The test runs one pass for every event, twelve in all.

.. list-table::
   :header-rows: 1

   * - event
     - case and traffic
     - what is done
   * - quadrant stop
     - ``workload``, sub-frames 0 to 3 (two of 16,400 hits), lanes at 55%
       paced evenly, ``out_ready`` 90%
     - ``quad_stop_req[q]`` rises at 30% of sub-frame 3. The quadrant runs
       on while hits wait for it. After 300 core cycles the lanes are held
       until the restart. The quadrant stops, its gate stays closed for 200
       core cycles, and the request falls at a random point of a cycle.
   * - ``clk_tdc`` stop
     - as above
     - ``clk_tdc`` is held low for 60 core cycles at 20% of sub-frame 3.
   * - ``clk_out`` stop
     - as above
     - ``clk_out`` is held low from the drained stream at 60% of sub-frame 3
       until the merge has written a new trailer.
   * - ``rst_quad_n[q]``
     - ``quad_reset``, 8 sub-frames, lanes at 35% paced evenly,
       ``out_ready`` 80%
     - Asserted for 20 core cycles at 40% of sub-frame 3 on a running
       quadrant. Lanes run on, so hits for q arrive from its first ready
       cycle.
   * - ``rst_tdc_n``
     - as above
     - As in the test ``resets``. Every lane offers a word at the edge
       before the assertion and its next word at the first edge after the
       release.
   * - ``rst_out_n``
     - as above
     - As in the test ``resets``, with at least two trailers waiting and
       ``out_ready`` high from the release.

For a quadrant the stop time is the fall of ``quad_running`` and the
restart time the fall of ``quad_stop_req``. For ``clk_tdc`` and ``clk_out``
they are the last rising edge before the gap and the first after it, and for
a reset its assertion and release. The latency is counted in the
domain's own cycles up to the port at which work is taken again
(``quad_running``, ``tdc_ready`` on all lanes, ``out_valid``). For
``rst_quad_n[q]`` it is counted from the rise of ``ctl_ready`` to the first
hit taken at q's pins. The release to ``ctl_ready`` took 258 core cycles in
every quadrant, which is the counter SRAM clear.

A lane word that was offered and not accepted, a hit that never reached its
quadrant, and a result or trailer of the model's stream that was not
received are counted as lost. More hits taken at a quadrant's pins than
were sent for it, a result not in the model's stream and a word after the
last trailer are counted as duplicated.
The hits of a reset quadrant that the top drops until the quadrant is ready
are listed apart, because the specification drops them. The model column is
the testbench's own check of every sub-frame against the stream that the
reference model wrote into ``tests/cases``, with the status registers.

Results
~~~~~~~

Every pass sent 34,800 hits (stops) or 25,284 hits (resets).

.. list-table::
   :header-rows: 1

   * - domain
     - event
     - stop (ns)
     - restart (ns)
     - own cycles
     - words sent
     - words received
     - hits taken
     - hits dropped
     - lost
     - duplicated
     - model
   * - ``clk_core`` q0
     - stop
     - 64,101.6
     - 65,842.0
     - 4
     - 34,954
     - 16
     - 34,800
     - 0
     - 0
     - 0
     - match
   * - ``clk_core`` q1
     - stop
     - 162,951.1
     - 164,686.0
     - 4
     - 34,954
     - 16
     - 34,800
     - 0
     - 0
     - 0
     - match
   * - ``clk_core`` q2
     - stop
     - 261,817.4
     - 263,556.6
     - 4
     - 34,954
     - 16
     - 34,800
     - 0
     - 0
     - 0
     - match
   * - ``clk_core`` q3
     - stop
     - 360,633.6
     - 362,371.2
     - 4
     - 34,954
     - 16
     - 34,800
     - 0
     - 0
     - 0
     - match
   * - ``clk_tdc``
     - stop
     - 453,067.9
     - 453,572.9
     - 1
     - 34,954
     - 16
     - 34,800
     - 0
     - 0
     - 0
     - match
   * - ``clk_out``
     - stop
     - 565,946.8
     - 587,214.5
     - 7
     - 34,954
     - 16
     - 34,800
     - 0
     - 0
     - 0
     - match
   * - ``rst_quad_n[0]``
     - reset
     - 634,440.9
     - 634,607.6
     - 4
     - 25,582
     - 72
     - 25,111
     - 173
     - 0
     - 0
     - match
   * - ``rst_quad_n[1]``
     - reset
     - 743,849.7
     - 744,016.4
     - 4
     - 25,582
     - 80
     - 25,150
     - 134
     - 0
     - 0
     - match
   * - ``rst_quad_n[2]``
     - reset
     - 853,250.1
     - 853,416.8
     - 5
     - 25,582
     - 79
     - 25,148
     - 136
     - 0
     - 0
     - match
   * - ``rst_quad_n[3]``
     - reset
     - 962,642.2
     - 962,808.9
     - 6
     - 25,582
     - 74
     - 25,127
     - 157
     - 0
     - 0
     - match
   * - ``rst_tdc_n``
     - reset
     - 1,048,885.4
     - 1,048,925.4
     - 3
     - 25,582
     - 90
     - 25,284
     - 0
     - 0
     - 0
     - match
   * - ``rst_out_n``
     - reset
     - 1,220,182.8
     - 1,220,262.8
     - 6
     - 25,582
     - 90
     - 25,284
     - 0
     - 0
     - 0
     - match

The limit of 8 own cycles holds in every row, and no event was lost or
duplicated. Lines from the log (``build/restart-netlist/netlist/restart.log``)::

    restart of quadrant 0: 4 cycles
    RESTART clk_core_q0 stop: stop 64101.571 ns, restart 65842.009 ns, 4 cycles, sent 34954, received 16, hits 34800, taken 34800, dropped 0, lost 0, duplicated 0, model match
    clk_out stopped until trailer 3 was written, out_valid 0
    restart of clk_out: 7 cycles
    quadrant 3 lost sub-frames 2 to 3
    rst_quad_n[3]: ctl_ready 258 core cycles after the release, first hit 6 cycles later
    rst_tdc_n: tdc_ready back 3 clk_tdc edges after the release
    rst_out_n after 5 trailers: out_valid back 6 clk_out edges after the release
    FIGURE restart_cycles_max 7
    0 mismatches in test restart
    BENCH PASS

The same test on the RTL (``--rtl``, the files of the design description)
gave every figure above unchanged. The two runs share the seed, so the
netlist run repeats the RTL run cycle for cycle. On the netlists, seeds 2
and 3 (``--no-build --seed N``) also passed every row, with the same
latencies except 7 cycles for ``rst_quad_n[3]`` with seed 2. A seed moves
the request phases, the stream sink and the start state, not the lane
words.

.. list-table::
   :header-rows: 1

   * - run
     - compile
     - simulation
   * - netlists
     - 167 s, 2,006 MiB peak (3 jobs)
     - 15 s, 16 MiB peak, about 1.22 ms simulated
   * - RTL
     - 25 s, 487 MiB peak (3 jobs)
     - 3 s

Checks seen failing
~~~~~~~~~~~~~~~~~~~

With ``--plusarg restart_drop_word`` the testbench discards the tenth
stream word of the first pass. The script then ended with ``RESTART FAIL``,
the row of ``clk_core`` q0 read lost 1 and model "differs (2)", and the log
read ``mismatch at 98743 ns: sub-frame 3: missing result 182000034c000008``.

A copy of the top netlist with the ``ev_valid[0]`` pin of ``u_quad_se``
tied to 0 held the first pass until the watchdog ended it at 1,000,001 core
cycles. The script reported no record for any domain, "the testbench did not
pass" and ``RESTART FAIL``.

What the run does not show
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Timing. No delay is simulated, so setup, hold, recovery and removal at the
  stop gates and reset synchronizers rest on static timing alone.
* Unknown values. The simulation is two-state and starts from random
  values, so X-propagation after power-up is not shown here. The four-state
  reset check covers the reset values.
* A clock stopped mid-pulse, a runt pulse, or a request at the very edge of
  a synchronizer flop. ``clk_tdc`` and ``clk_out`` stop low after a whole
  cycle.
* A stop with hits in flight. A quadrant closes its gate only when no work
  waits for it, and here the lanes are held before that. A copy of the top
  netlist in which ``u_quad_se`` takes its ``ctl_clk_en`` from
  ``quad_running[3]``, so that the gate closes three cycles early, also
  passed. The drain cycles of the stop controller are therefore not shown
  to be needed by this run.
* Losses inside a quadrant beyond its input pins, which show only through
  the comparison of results with the model.
* Read and write collisions in the two-port SRAMs, which the kit's ideal
  model does not corrupt.
* The second half of case ``workload``, and the sustained rate while a
  domain is stopped.
* A fixed bound for a quadrant reset. Its figure depends on when the next
  hit for that quadrant arrives.
