Scan enable left unconstrained
==============================

The layout times functional and shift paths together, so its constraints free the scan enable from
the case analysis of the functional mode. The first version cut the enable with a false path. The
placement check then stopped the flow::

    Warning: There are 3000 unconstrained endpoints.
    check_place: the constraints leave endpoints or ports untimed
    [ERROR FLW-0940] 1 faults in the placed slice.

Every scan flop's SE pin and the clock gate's SE pin were endpoints of nothing but the false path. We
replaced it by a multicycle path of four cycles for setup and three for hold from ``scan_en``, so the
enable stays timed, gets a buffer tree from repair, and leaves no endpoint open. The same placement
then passed its check with every endpoint timed.
