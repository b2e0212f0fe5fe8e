Bank read bound on the assembled slice
======================================

``tests/slice_read_bound`` runs the whole ``rld_slice`` in RTL, engines
included, and watches each engine's bank request port register and response
register. An uncontended read must load the response register exactly six
edges after it left the port register, and every one of the 32 engine and
bank pairs must be seen uncontended at least once. A read is uncontended when
the engine's own crossbar queue holds none of its earlier requests and no
other engine asks for the bank in the next cycle. The crossbar test
``tests/xbar_latency`` stays as it was.

The test runs in CI (``make ci-tests``) in 12 to 19 s, almost all of it the
build. At ``98f3e07``::

   384 reads issued, 384 returned, 384 expected from the stimulus
   334 uncontended, 50 contended (27 behind the engine's own queued requests, 23 with a rival at the bank)
   READ BOUND PASS

Every pair was seen uncontended 7 to 13 times, always at 6 cycles, and
contended reads took 6 to 8 cycles. The test failed on three bad inputs: an
expectation of 5 cycles (``+define+BAD_EXPECT``, 334 failures), stimulus that
never reads bank 7 from engine 0 (``+define+MISS_PAIR``, ``engine 0 was never
seen to read bank 7 uncontended``), and a scratch copy of the RTL with one more
register ahead of the engine's response register (332 failures at 7 cycles),
which the crossbar test cannot see since it has no engines.

The interface text gave only the second condition for the six-cycle bound. A
read also waits behind the engine's own earlier reads, since one engine's
reads return in order, so the interface now states both.
