Run 23: bench of the error cause
================================

Release 1.2 sets bit 30 of the error word when the tile error was a configuration beat in a tile (interface
specification, Tile errors). The model sets it, and tests/test_model.py has two new tests: 0x50000000 after a
configuration beat in an iteration, covariance and scoring pass and 0x10000000 after the four other errors, and a
configuration-beat error whose packet is continued and which is followed by a pass-too-short error (0x10000000,
no carry). Copies of the model that set bit 30 on every error, on none, and that keep it into the next tile fail
3, 3 and 1 tests.

New cases: err_config_covariance (a configuration beat inside a pixel of the covariance pass, then one at a pixel
boundary of iteration pass 2) and err_config_then_short (a configuration beat after pixel 5 of a scoring pass,
six result words, 0x50000000, the packet continued, then a pass-too-short error and a normal recovery). The
existing err_config_in_tile now expects 0x50000000, and the four other error cases assert bit 30 clear. The bench
checks every word for bit 31 clear and bit 30 clear outside an error word, runs the two streams cut in the scoring
pass a second time at full input rate, and adds three reset steps: between a configuration beat in a tile and its
error word, with the error word waiting at the port, and in the first cycle after it is taken.

On release 1.1's RTL (``signoff run ... --only design,bench`` on a copy with release 1.1's rtl/):

.. code-block:: text

   FAIL  bench        9 of 12 items passed, 45 s
           fail run/test=errors,seed=4: BENCH FAIL
           fail run/test=resets,seed=5: BENCH FAIL
           fail run/test=resets,verilator+rand+reset+2,seed=3: BENCH FAIL
   ERROR ... [err_config_in_tile]: err_config_in_tile word 5: expected 50000000 last 1, got 10000000 last 1
   ERROR ... [err_config_then_short]: err_config_then_short word 6: expected 50000000 last 1, got 10000000 last 1
   ERROR ... [reset with the error word of a configuration beat waiting]: waiting output valid 1, word 10000000,
         last 1, expected the error word 50000000

On the new RTL: design 14 of 14, bench 12 of 12, the nine runs in 28.2 s of simulation (limit 40 s).

``make cause-mutants`` (scripts/cause_mutants.py) runs ``test=errors`` and both reset runs on six mutants. All six
were caught; a no-op mutant is reported as a survivor and fails the target.

.. list-table::
   :header-rows: 1

   * - Mutant
     - First failure
   * - cause never captured
     - err_config_in_tile word 5: expected 50000000, got 10000000
   * - cause captured on every error
     - err_config_then_short word 7: expected 10000000, got 50000000
   * - cause never cleared
     - as the one above
   * - bit 30 not gated by the error word
     - err_config_in_tile word 4: 40000309 has bit 30 set outside an error word
   * - bit 30 stuck at 0, at 1
     - as never captured, and as captured on every error

Weaknesses: the reset steps catch four of the six mutants, and ``never cleared`` and ``not gated`` only
``test=errors``. A cause register without its reset would not show at the ports, since the idle state clears it
in its first cycle. The reset steps stop in iteration and covariance passes, so a reset during an error in the
scoring pass is not run.
