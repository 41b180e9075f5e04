=================================
DRC on other draws of windows
=================================

The ASAP7 DRC check of the sign-off runs the deck on a fifth of the die's 10 um windows, drawn by a seed.
The whole sign-off runs use the default draw. Each level was checked again with ``--only drc`` on two
other draws, each run with its own output folder, on the layouts of runs ``slice F2`` and ``top F2``
(commit 43a3765). The top's seed 3 ran on those layouts as rebuilt at commit f39b7c8 from an empty build
folder (``signoff_excerpts.rst``, section 7), beside that build's whole sign-off runs, on the newer and faster machine of that
section; the times of the other rows are from the earlier machine.

=====  ======  =====================  ==========================  ===========  ==================
Level  Seed    Windows checked        Judged markers              Verdict      Time
=====  ======  =====================  ==========================  ===========  ==================
slice  2       65 of 323              0 (20,722 in stock rules)   drc passed   2,118 s at -j 2
slice  3       65 of 323              0 (20,711 in stock rules)   drc passed   2,141 s at -j 2
top    2       640 of 3,200           0 (196,472 in stock rules)  drc passed   11,619 s at -j 3
top    3       640 of 3,200           0 (199,465 in stock rules)  drc passed   4,585 s at -j 3
=====  ======  =====================  ==========================  ===========  ==================

The lines of the slice runs were::

    signoff run signoff/tfm_slice.toml --only drc --seed 2 -j 2 --out build/signoff_seed/slice_s2
    PASS  drc          3 of 3 items passed, 2118 s
            note: the deck ran on 65 of the die's 323 windows; --seed draws others
            note: 20722 markers lie in 8 rules that stock blocks break too, and are not judged

    signoff run signoff/tfm_slice.toml --only drc --seed 3 -j 2 --out build/signoff_seed/slice_s3
    PASS  drc          3 of 3 items passed, 2141 s
            note: the deck ran on 65 of the die's 323 windows; --seed draws others
            note: 20711 markers lie in 7 rules that stock blocks break too, and are not judged

The top's run on seed 2 read::

    signoff run signoff/tfm_top.toml --only drc --seed 2 -j 3 --out build/signoff_seed/top_s2
    PASS  drc          3 of 3 items passed, 11619 s
            note: the deck ran on 640 of the die's 3200 windows; --seed draws others
            note: 196472 markers lie in 14 rules that stock blocks break too, and are not judged

The top's run on seed 3 read::

    signoff run signoff/tfm_top.toml --only drc --seed 3 -j 3 --out build/signoff_seed/top_s3
    PASS  drc          3 of 3 items passed, 4585 s
            note: the deck ran on 640 of the die's 3200 windows; --seed draws others
            note: 199465 markers lie in 14 rules that stock blocks break too, and are not judged

With the default draw, the DRC of each level has now run on three draws of a fifth of its windows; draws
can overlap, so together they cover less than three fifths of the die.

Markers in the rules that stock blocks break too are counted by the sign-off and not judged; their count
moves with the windows drawn.
