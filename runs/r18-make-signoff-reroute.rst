r18: make signoff with neighbours rerouted around the route markers (stopped)
============================================================================

One ``make signoff`` in a clean clone of commit 9d5f20c with an empty
``build/``, started at 18:28. At 18:54, during the partition's route, the
clone was fast-forwarded to commit 0b5615f, which changes only the
``dpam_top`` rows of ``runs/signoff.csv`` (run r17's figures). Commit
9d5f20c gave the route stage's reroute of nets with markers two more rounds,
which also free every signal net with a wire within 1 um and then 3 um of a
remaining marker.

The partition's route came out as in run r17 up to its first reroute, and
the wider rounds did not clear the marker::

    Route: round 1, 1 nets with markers routed again
    Route: round 2, 21 nets with markers or within 1 um of one routed again
    Route: round 3, 87 nets with markers or within 3 um of one routed again
    DRC markers    5

Four markers are ``net2037`` at (65.555, 31.200) on M4 again, and one is
``_01215_`` on M2 beside the same SRAM edge. The stage took 78.8 minutes.
The run was stopped at 19:51, during the partition's views, since its
partition would fail sign-off's routing check as in run r17.

Cause
-----

``net2037`` leaves the channel between banks 2 and 3 of lane 1 on the M5
track 24 nm west of bank 3's west edge, and comes down to M4 there. The M4
end of that via (``VIA45``, 23 nm on each side of the cut) stops 1 nm short
of the SRAM's M4 blockage, where the spacing rule needs 24 nm. With the
write data wires rerouted too, the router kept the via on that track, so
the track itself is the problem, not its neighbours. Commit 4ff6224 puts a
V4 obstruction 60 nm wide along the east and west edges of every bank in
the partition's floorplan, which leaves no via on that track, and takes the
wider reroute rounds back out of the route stage.
