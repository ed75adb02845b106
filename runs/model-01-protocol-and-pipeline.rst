Protocol and pipeline models
============================

Stage: ``make model`` (rumur with two threads, C compiled with ``-O2 -mcx16``).

The protocol model runs two engines over lossy in-order links with sequence
numbers modulo 8, a window of 2, two blocks in flight per link, one core reset
at each end and a fade at the sending end. Its first run, with the receiver
taking ``tx_base`` from the first good control block after its own reset, ended
in an error::

   error: frame delivered twice on the receiving host
   8,082,706 states explored in 40 s

The trace had a control block built before the receiver's reset arrive after
it, with a ``tx_base`` below a frame already delivered. The specification now
takes ``tx_base`` only from the block that echoes the new epoch (design review
R20), and the model follows it.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - protocol, resync on the first control block
     - 8,082,706
     - 40 s
     - error, frame delivered twice
   * - protocol, resync on the echoing control block
     - 10,394,912
     - 236 s
     - no error, every state reaches an idle link
   * - tracker pipeline, 3 slots
     - 5,149,128
     - 140 s
     - no error, NACK to reissue within 14 cycles

Not checked: a reset of both domains at one end (design review R19), and the
pipeline model with 4 slots, which passed 20.9 million states without finishing
in 280 s.
