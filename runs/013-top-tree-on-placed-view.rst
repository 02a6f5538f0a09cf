Top clock tree on the placed slice's view
=========================================

The first clock tree of the top was built on the slice's abstract and slow view as the placed slice
wrote them. That view has no clock tree inside the slice, so its clock pin carries the whole
unbuffered clock net of 8,400 registers::

    pin("core_clk")  capacitance : 2334.6284      min_pulse_width  1613.65 (period 1119.8)
    min_clock_tree_path  0.00000

The tree builder had to drive eight such pins from the west edge::

    [INFO CTS-0901]  Latency 1005.7 - 1213.0 ps, skew 207.2 ps, largest slew at a register 2782.7 ps
    [WARNING CTS-0915] 8 clock net(s) may not reach the rails within a pulse

Timing repair after the tree then stopped at its buffer limit with hold missed at every slice input,
because the slice pins were clocked up to 370 ps after the top's own registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed slice view
     - Routed slice view
   * - Core clock latency at the top's registers, SS
     - 1,006 to 1,213 ps
     - 435 to 482 ps
   * - Largest slew at a register
     - 2,783 ps
     - 48 ps
   * - Setup worst slack after repair, SS
     - -402 ps
     - +36 ps
   * - Hold worst slack after repair
     - -359 ps (buffer limit reached, 3,078 hold buffers)
     - +15 ps
   * - Slice clock pin, capacitance and tree inside
     - 2,335 fF, 0 ps
     - 2.5 fF, 215 ps (SS)

A tree of the top means nothing until the slice's view holds its own tree. We built the top's tree,
routing and flat timing first on views written from the slice's earlier routed database, and then
again on the slice's routed views for slow, typical and fast corners once those were written. The
figures in run 015 rest on the latter.

The stock tree on the routed view already ran a trunk along the spine centre line and tapped the
slices in pairs. The tree step now places that structure by script (one tap buffer per column on the
centre line between the two clock pins), bounds the skew at 40 ps and leaves the balancing to the tree
builder, which counts the slices' insertion delay from their view.
