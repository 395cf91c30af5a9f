R09: whole sign-off runs of both partitions
===========================================

Both partitions ran the whole sign-off command on their routed databases
from R07, with the bench of ``r04-mutants.rst`` extended (every run passing,
the sustained run failing on any waiting cycle), and with ``--record``, which
wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ede_group
     - ede_compare
   * - verdict
     - SIGNOFF OPEN: 26 checks passed, mutants open
     - SIGNOFF PASS: 27 checks passed
   * - setup / hold slack
     - +53.6 / +5.3 ps
     - +78.1 / +8.8 ps
   * - clock latency / skew / slew
     - 248 ps / 17.9 ps / 28.8 ps
     - 220 ps / 10.5 ps / 25.6 ps
   * - placed cells / utilization at sign-off
     - 31,302 / 49.9%
     - 26,903 / 49.3%
   * - power on the sustained workload
     - 31.7 mW
     - 39.3 mW
   * - static IR drop (limit 1.5%)
     - 0.51%
     - 0.44%
   * - mutants caught (all / control)
     - 24 of 30 / 19 of 20
     - passed

Utilization at sign-off counts the clock tree and hold buffers, which the
floorplan check at placement (48.2% and 47.3%) does not.

The group's mutant miss stands in ``signoff/pending``; its survivors and the
reason each survives are listed in ``doc/verification.rst``. The group's hold
slack of 5.3 ps leaves about the 4 to 6 ps that flat timing of the top can
take off hold inside a block.

Not run: the project's own flat timing of the top with these partitions.
