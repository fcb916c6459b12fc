DRC of release 1.1's partition GDS with further seeds
=====================================================

The sign-off command's drc check runs the flow's KLayout deck on a draw of 10 um windows (84 of the
partition's 416, 578 of the top's 2,889), and a note says that ``--seed`` draws others. On the partition's
ECO GDS (partition-eco-1, working build) we ran ``signoff run signoff/lhe_partition_eco.toml --only drc
--seed N`` for N = 1, 2 and 3, one run at a time beside the other work.

===== ======== ====== ===================================================== ===========================
seed  windows  result  markers in the rules that stock blocks break too     GDS against the database
===== ======== ====== ===================================================== ===========================
1     84       PASS    63,684 in 12 rules, not judged                       0 shapes missing, 0 cells
2     84       PASS    62,517 in 12 rules, not judged                       0 shapes missing, 0 cells
3     84       PASS    63,588 in 12 rules, not judged                       0 shapes missing, 0 cells
===== ======== ====== ===================================================== ===========================

The three draws cover 202 distinct windows of the 416, read from the window lists of the check's folder;
the draw favours windows with more wires, so the release run's own sample (seed 0, 84 windows) lies inside
them. No rule that the check judges fired.

Not recorded: the top. A run with seed 1 on the top's ECO GDS started at 05:49, a minute before the last
ECO layout (top-eco-2) finished writing that GDS, so which version it read is not known; it had not finished
2 h 20 min later, when this record was written. No top seed is recorded.
The partition's runs used the partition's GDS of partition-eco-1, which the later ECO fixes did not change.
