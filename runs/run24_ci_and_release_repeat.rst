Run 24: CI on release 1.3's record, and the release run repeated
==================================================================

CI failed on the record of release 1.3 (0d4c25f) after 41 minutes, in
``check-floorplan`` on the floorplan database::

    FAIL utilization: 56.5% (cells 11787 um2, macros 7063 um2), allowed 50.5 to 53.5
    check_floorplan: 1 failed
    make[1]: *** [Makefile:179: check-floorplan] Error 1

That figure is the listed miss ``flow:utilization_floorplan`` of runs 22
and 23, which ``check-utilization`` already ran under
``scripts/known_miss.sh``. ``check-floorplan`` ran the same item directly,
so CI stopped there and never reached the four-state, scan, SLVT and spare
checks or the early sign-off run. The floorplan database now runs under the
wrapper with the item ``utilization`` (a53460c). The placed database, where
the check allows repair buffers, passes and still runs directly, since a
pass under the wrapper with the row in place fails.

We then ran ``.ci/run`` in a clean clone of a53460c into an empty build
folder. It went past ``check-floorplan`` and failed at
``check-spares-bad``::

    FAIL spares: spare_g001_inv_0 (INVx2_ASAP7_75t_L) was removed
    FAIL spares: spare_g002_xor2_0 is not dont_touch
    FAIL spares: 2 miss(es)
    check_spares failed, but not on all three disturbed spares

The bad case resizes the spare ``spare_g000_nand2_0`` to NAND2x1, which
was another master under the plan of release 1.2 (NAND2xp5). Since the
kit's don't-use list came back (254cedd), the plan's nand2 spares are
NAND2x1 themselves, so the case resized nothing. The check was right, and
the case was stale. It now resizes the spare to NAND2x2 and stops if that
is ever the planned master (9cdb379). On the same clone, the three misses
were reported again, and the rest of CI (``check-spares``, the scan checks
with their two bad cases, and ``signoff run --early`` on the placement,
5 checks) passed. Neither fault was seen before landing, because the
release's CI parts had been run one by one and these two were not among
them.
``.ci/run`` in a clean clone of 9cdb379 into an empty build folder then
passed in 105 minutes (from 21:26 UTC, beside run 24's last hour), with
both floorplan checks printing ``KNOWN MISS flow:utilization_floorplan``.

Release run repeated
--------------------

Run 23 ended ``make signoff`` with an error from ``check-rc``'s wrapper
alone (mended in 71eb671). Run 24 is ``make signoff`` in a clean clone of
a53460c into an empty build folder, with threads pinned as before (8, and
12 for detailed routing and the ECO stage), from 19:40 to 22:07 UTC. No
input of a stage changed since 72b7fd2, and the synthesized netlist, the
final netlist and the LEF abstract have the same MD5 sums as run 23's. The
sign-off run rewrote ``runs/signoff.csv`` with the same figures. From
``runs/run24/excerpts.txt``::

    gate synth: pass
    gate gplace: pass
    gate dplace: pass
    gate cts: pass
    gate grt: pass
    gate route: pass
    gate final: pass
    KNOWN MISS flow:utilization_floorplan, listed in signoff/pending: ...
    KNOWN MISS flow:rc_correlation_long_nets, listed in signoff/pending: ...
    SIGNOFF PASS bipred_search: 29 passed; not applicable: frozen, antenna, levels, faults, record
    EXIT 0

==================  ==============  ==============
                    Run 23          Run 24
==================  ==============  ==============
Commit              72b7fd2         a53460c
Setup SS/TT/FF      +61.0/+135.7/   +61.0/+135.7/
                    +166.1 ps       +166.1 ps
Hold SS/TT/FF       +25.5/+13.9/    +25.5/+13.9/
                    +6.8 ps         +6.8 ps
Sign-off            PASS, 29        PASS, 29
Own checks          check-rc        two known
                    failed          misses, pass
``make signoff``    exit 1          exit 0
==================  ==============  ==============

Not run: ``signoff run --release``, since the two items of the project's
own stay open.
