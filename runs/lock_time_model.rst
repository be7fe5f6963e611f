lock_time_model: lock time of the specified sync search on clean streams
========================================================================

Commit 67a9fe9, ``python3 scripts/lock_time.py``, 12 seconds. The script
runs the model's sync search (``model/receiver.py``, LOCK_COUNT 3) on the
transmitted bits of clean transmissions of 40 packets, 100 seeds: ten random
starts in packets 1 and 2 of each, and one start 0 to 7 bits after the sync
byte of packet 1. Lock is counted in packets from the start to the
bit that completes the lock::

    random start: 1000 starts, mean 9.4 packets, over 15 in 12.6 %, worst 26.0
    start just after a sync byte: 100 starts, mean 16.7 packets, over 15 in 59.0 %, worst 27.0

What followed: the specification's Sync search no longer states a bound of
15 packets. It gives the two means and says that no fixed bound holds,
because each false candidate holds VERIFY for a whole packet while HUNT
moves on by one bit. The RTL locks where the model does (run sync_loss,
case lock_time), which this run does not check again.
