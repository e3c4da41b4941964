.. ----------------------------------------------------------------------
.. index.rst    Teal-HXU documents
.. ----------------------------------------------------------------------

################################
Teal-HXU Halo-Exchange Unit
################################

Teal-HXU is the halo-exchange subsystem of one eight-core NPU cluster, in
ASAP7 at 1.0 GHz. Its documents are listed below.

=========================== ==================================================
Document                    Contents
=========================== ==================================================
`Specification`_            Function, formats, protocol, size, floorplan,
                            timing budgets, test, power
`Interface`_                Ports of both levels, registers, ordering rules
                            and resets
`Integration notes`_        Clocks, port budgets, pin order, scan, NoC and
                            what the chip provides
`Design review`_            Findings of the plan reviews and their tests
=========================== ==================================================

.. _Specification: specification.rst
.. _Interface: interface.rst
.. _Integration notes: integration.rst
.. _Design review: design_review.rst
