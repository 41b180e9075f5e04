=================================
DRC on other draws of windows
=================================

The ASAP7 DRC check of the sign-off runs the deck on a fifth of the die's 10 um windows, drawn by a seed.
The whole sign-off runs use the default draw. Each level was checked again with ``--only drc`` on two
other draws, each run with its own output folder, on the layouts of runs ``slice F2`` and ``top F2``
(commit 43a3765).

=====  ======  =====================  ==========================  ===========  ==================
Level  Seed    Windows checked        Judged markers              Verdict      Time
=====  ======  =====================  ==========================  ===========  ==================
slice  2       65 of 323              0 (20,722 in stock rules)   drc passed   2,118 s at -j 2
slice  3       65 of 323              0 (20,711 in stock rules)   drc passed   2,141 s at -j 2
top    2       640 of 3,200           0 (196,472 in stock rules)  drc passed   11,619 s at -j 3
top    3       not run                                            not run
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

The top's run on a third draw has not been made. At the top the deck takes about 78 minutes on 12 cores
(the whole sign-off run of section 5 of the excerpts) and 3 hours 14 minutes on 3, and it did not fit beside
the sign-off runs. With the default draw, the top's DRC has now run on two draws of a fifth of its windows, and the
slice's on three; draws can overlap.

Markers in the rules that stock blocks break too are counted by the sign-off and not judged; their count
moves with the windows drawn.
