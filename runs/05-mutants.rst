Mutants
=======

The first draw on the top (commit b2cb0b8's RTL with the bench of that time)
fell short:

::

   fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

Among the survivors were a constant bit of the malformed-header test
(``offset >= 120``), a stuck counter bit, the restart write's decode, and
the reassembler's queue state. The bench gained further directed tests,
written from the specification, before the next draw.

With those tests (commit e272b02, four cores):

.. list-table::
   :header-rows: 1

   * - Level
     - Caught, all
     - Caught, control
     - Lines
     - Branches
     - Time
   * - ``arq_top``
     - 26 of 30
     - 15 of 20
     - 99.7%
     - 99.0%
     - 590 s
   * - ``arq_slice``
     - 26 of 30
     - 16 of 20
     - 99.6%
     - 98.7%
     - 242 s

Both pass. Nine survivors remain at the top and eight at the slice, listed
in each run's mutants.csv, and they are the next tests to write. The lines
not reached are the ring node's branch for a request met by a core that is
not ready, the restart walk's wait for a load, and the reset bypass under
``test_mode``, which only scan exercises.
