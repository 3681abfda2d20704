=================================================
Run 35: the ECO stage again, with run 34's fixes
=================================================

Run 35 ran the ECO stage of ``a067d87`` on run 32's recovered unit, as run
34 did, with a spare ``BUFx2`` before each new flop's scan input as well
as after its output, and with held clock wires one spacing wider in the
routing session.

Before routing, hold at FF through the changed nets read +18.8 ps on the
estimate (run 34: +5.0 ps), at ``spare_control_2_flop_0/SI``; setup at SS
through them +71.1 ps.

The routing did not converge. The first attempt stopped at 20 violations
after 8 iterations (run 34: 8), 6 held nets were released, and the second
attempt stood at 7 violations from its 5th iteration to its 20th, when
this record was written for the session's stop; the stage never reached
its final database, so no timing after routing exists for it. The drc
report of the first attempt names ``net6809`` (9 times), ``net9070`` (8)
and ``net6491`` (4) most. The wider clock wires leave the router less
room beside the used spares' pins, and clock nets are never released, so
this fix as it stands trades the setup miss for unroutable pins.

Run 34's sign-off of its changed unit ended meanwhile: ``SIGNOFF FAIL
ewu_eco`` (26 passed; failed ``routing`` with the 101 corner-spacing
violations, ``drc`` 3 of 5, ``goals`` 8 of 10 on setup +8.9 ps and hold
+4.1 ps, and ``rebuilt`` with no committed views; ``levels`` open).
