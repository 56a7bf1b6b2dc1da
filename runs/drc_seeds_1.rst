drc_seeds_1: two more DRC draws on the final layout
===================================================

Sign-off's DRC runs the kit's deck on a sample of the die's 10 um windows,
157 of 784 in each run, and a run with ``--seed`` draws other windows. We
ran two such draws on the final layout, each in a folder of its own, beside
other work::

    signoff run signoff/prs.toml -j 5 --only drc --seed 5 --out build/signoff_drc_seed5
    signoff run signoff/prs.toml -j 4 --only drc --seed 6 --out build/signoff_drc_seed6

They ran on the layout of the hold_1 flow, whose ECO DEF has the same
sha256 as the one that the release_1_0 run built from an empty folder
(898bbba0417b...), so they judge the released layout.

=========  ========  ===========  ==============================  =======
draw       windows   markers      stock markers, not judged       time
=========  ========  ===========  ==============================  =======
seed 5     157       0            172,537 in 14 rules             43 min
seed 6     157       0            174,146 in 13 rules             54 min
=========  ========  ===========  ==============================  =======

Both passed. The stock markers lie in rules that the kit's own blocks break
too, which sign-off counts and does not judge.

We counted the windows that the draws cover together by the position of
each window's shapes on a grid of 784 squares. That count is approximate,
since it can merge two neighbouring windows: 156 squares for each of the two
draws, 154 for the release run's own draw (176,888 stock markers, none
judged), and 291 distinct squares in all, about 37% of the die. The rest of
the die was not checked by the deck.
