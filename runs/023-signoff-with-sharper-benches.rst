Whole sign-off of both levels with the sharper top benches
==========================================================

The whole sign-off ran on both levels at commit ``7db6dc2``, the layout of runs 020 and 021 with the top
benches of ``7de144e``, and no pending row left in ``tb/pending``.

The slice gave SIGNOFF PASS, with 28 checks passed and its figures equal to those of ``runs/signoff.csv``
(the record check passed), in 22.5 minutes.

The top's mutant check passed at 27 of 30 mutants caught (90%, against 85%) and 80% in control logic
(against 70%), and its DRC passed in the windows that the deck drew. 28 checks passed. Two failed, and
both for one cause outside the design: the slice's whole run was started at the same time from the same
build folder, and every run empties its own folder first. The top's ``levels`` check found no run of
the slice that had judged the slice's GDS, and its ``record`` check read a power of 6.24 mW against the
recorded 381.37 mW while the slice's files were being rewritten under it. The run gives no verdict on
the top, and the top was run again alone in run 024.

The top's figures of this run are replaced by those of run 024. Since then the slice's and the top's whole runs
go one after the other, as ``make signoff`` runs them, and never from the same folder at once.
