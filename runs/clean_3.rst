clean-3: ``make signoff`` of release 1.1 from a clean checkout
==============================================================

One run of ``make signoff`` (``scripts/signoff.sh``) in a fresh clone of
the repository with ``build/`` linked to an empty folder, as one command,
on this machine (15 cores, 47 GB), with the Makefiles' cores (the
partition on 0 to 5, the top on 6 to 10).

- Cloned at ``baff1bb`` and started at 14:47 UTC.
- Fast-forwarded to ``a8415d8`` (``flow/psc_top/eco.tcl`` only) while the
  partition's sign-off ran, before the top's first step.
- Fast-forwarded to ``f7f596c`` (records, ``runs/signoff.csv``,
  ``signoff/pending``, documents) during the top's first ECO round, before
  the top's sign-off.

Between ``baff1bb`` and ``f7f596c`` no flow, script, constraint or RTL
file of the partition differs; ``runs/signoff.csv`` differs in the top's
rows only, and ``signoff/pending`` in its one project row.

The run had not finished when this record was written.
