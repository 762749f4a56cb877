Release run at commit 60335f5 (stopped)
=======================================

Run release_1_4 was to sign off the six databases of commit 60335f5 in one ``make signoff`` from a clean checkout: the released and
compact closed and recovered databases of the run record "Subblock-MV fallback: relayout and sign-off", and the fast closed and
recovered databases of the run record "Fast grade: synthesis for area and relayout". It was stopped after its first two sign-off runs,
because the six sign-offs, two at a time, would have run about five and a half hours on this machine. So commit 60335f5 is no release, and its
databases are not signed off as a design. This record holds what the run did before it was stopped.

How it was run
--------------

A fresh clone of commit 60335f5 beside the locked limits, with an empty ``build/`` link, on this machine's 15 cores and 47 GB of
memory with 28 GB of swap and 50 GB free on the disk::

    make signoff RECOVERED_SIGNOFF_ARGS=--release

``make signoff`` started at 04:55:31 UTC on 2026-12-24. It synthesised the base grade once, built the three level families side by
side (8 threads each, pinned to cores 0 to 4, 5 to 9 and 10 to 14), and started the sign-off runs two at a time (``-j 4`` each, the
three closed databases first) at 06:05. Two runs of ours shared the machine with it: the IR run at the M8 phase of 10.4 um on the fast
recovered database (cores 10 to 14, 06:11 to 06:54), and from 07:32 the release sign-off of the fast recovered database in the working
checkout (run fast_area_recovered, cores 10 to 14).

What it showed
--------------

The six DEFs that the clean checkout built are byte for byte those of the working checkout, from which runs fallback_closed,
fallback_recovered, fallback_compact_closed, fallback_compact_recovered, fast_area_closed and fast_area_recovered signed them off one
by one (sha256 of each ``6_final.def``)::

    niltava_me                    6b2ff63fc7151c79...
    niltava_me_recovered          e07966fd3729d64e...
    niltava_me_compact            62d2aeee5248c555...
    niltava_me_compact_recovered  7171d9d48ef4e81d...
    niltava_me_fast               d678a13e0d8c48a8...
    niltava_me_fast_recovered     e636310ecb1d3082...

The first two sign-off runs ended, each with the record check passing 20 of 20 items against ``runs/signoff.csv``::

    SIGNOFF PASS niltava_me_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (06:05 to 07:46)
    SIGNOFF PASS niltava_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults              (06:05 to 07:54)

with +17.7 ps of setup at SS, +9.5 ps of hold at FF and 71.2 mW for the released closed database, and +20.5 ps, +7.3 ps and 70.46 mW
for the compact one, the figures of runs fallback_closed and fallback_compact_closed. The third, of the fast closed database, had run
for two and a half minutes when the run was stopped at 07:49 UTC; the released closed run was left to end. Each of the two took 101 to
110 minutes beside the other, so the six sign-offs would have taken about five and a half hours.

Not done
--------

The sign-offs of the fast closed database and of the three recovered databases with the release bars, the project's checks on the six
layouts and the formal proof did not run in this checkout, and ``make -q`` was not run in it.
