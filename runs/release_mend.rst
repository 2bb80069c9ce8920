Release runs of the mended levels
=================================

After the mend of the scheduler RTL every level was laid out and signed off in the working build
(``runs/demand_mend.rst``). We then built all four levels again in a clean checkout of 9030a0c with an
empty build folder, to show that the committed files alone give those layouts and verdicts. The
commits after 9030a0c change only records, documents, three bench comments and the text of a pending
row.

Layouts
-------

``make final`` and ``make grade-final`` ran side by side at 8 threads each, then ``make eco-frozen-compare``
(the ECO on the new release 1.1 layout, and its frozen list against the committed one) beside the first
sign-off run, and ``make deep-final`` beside that. Every final netlist and DEF has the content of the
working build's layout that was signed off:

==========  ================  ===================  =============  ============  ============
level       layout            make target          time           final.v       final.def
==========  ================  ===================  =============  ============  ============
frs         ``mend-2``        final                10 minutes     b562a932...   771769c7...
frs_950     ``mend-950-1``    grade-final          16 minutes     42e7a8cf...   c7425732...
frs_eco     ``mend-eco-3``    eco-frozen-compare   10 minutes     30273f1c...   f8d08957...
frs_deep    ``mend-deep-1``   deep-final           26 minutes     13135be7...   a2c6d52b...
==========  ================  ===================  =============  ============  ============

The sums are the first eight hex digits of sha256. The times are wall-clock with other runs beside
them. ``signoff-15`` signed off the derivative's DEF a2c6d52b... in the working build; its whole run
was not repeated here, since it takes about five hours alone.

Sign-off runs
-------------

The three runs went one after another at 8 jobs with ``--record``, and the own checks of each level ran
beside the next level's run, on the SS extraction of their own level's run. The checkout had no locked
folder beside it, so each run shows the lock as N/A. ``signoff lock`` and ``signoff run --only lock`` of
``frs`` and ``frs_eco`` in the same checkout afterwards passed (3 of 3 each), and the grade's run read the
lock.

- ``signoff-16``, ``frs`` (63 minutes): **SIGNOFF PASS frs, 27 passed**, lock N/A
  (``runs/excerpts/signoff-16.txt``). All 115 figures of its report equal those of ``signoff-11`` except the
  simulator's time, and the 22 figures that ``--record`` wrote left ``runs/signoff.csv`` unchanged. Own
  checks 13 of 13, every bad case failing as it must (``runs/excerpts/own-checks-signoff-16.txt``). ``make
  handoff`` in the same checkout wrote every view, and its check passed (829 LEF pins equal to the netlist's
  ports, 1,468 clock-to-output arcs and none slower at FF than at SS); the manifest ends with "The power
  and drop reports were signed off on this frs.def."
- ``signoff-17``, ``frs_eco`` (66 minutes): **SIGNOFF OPEN frs_eco, 27 passed, open: equiv**, lock N/A
  (``runs/excerpts/signoff-17.txt``). The open check is the tool row of ``signoff/pending``, the same eight
  registers undecided. All 120 figures equal those of ``signoff-14`` except the simulator's time. Own checks
  13 of 13 with every bad case failing, ``make eco-prove-undecided`` 8 of 8 pairs proved and its bad pair
  refused, ``make eco-equivalence-synth`` equivalent (``runs/excerpts/own-checks-signoff-17.txt``).
- ``signoff-18``, ``frs_950`` (61 minutes): **SIGNOFF PASS frs_950, 28 passed**, the lock read and passed
  (``runs/excerpts/signoff-18.txt``). All 115 figures equal those of ``signoff-12`` except the simulator's time.
  Own checks 10 of 10, pins and order equal to release 1.1's, every bad case failing
  (``runs/excerpts/own-checks-signoff-18.txt``).

``make eco-handoff`` and ``make grade-handoff`` then wrote their views in the same checkout, and both checks
passed with the figures of ``frs`` above. ``runs/signoff.csv`` came out of the three runs unchanged.

What was not run
----------------

- The derivative's whole sign-off run, own checks and hand-off in this checkout (see above).
- ``make clock-insertion`` and the pictures, whose inputs are the same files as in the working build.
