.. ===========================================================================
.. index.rst : contents of the cfu documents
.. ===========================================================================

==============
CFU documents
==============

The command fetch unit is the NVMe submission-queue front end of one PCIe
port of an enterprise SSD controller, built as one flat ASAP7 block at
800 MHz (releases 1.0 and 1.1), at 933 MHz (releases 1.2 to 1.4) and at
1066 MHz (releases 1.5 and 1.6). Its documents are listed below.

.. table:: Documents

   =====================================  =====================================================
   Title                                  Content
   =====================================  =====================================================
   `CFU specification`_                   Design, pipeline, word layouts, resets, floorplan,
                                          clocking, budgets and margins
   `CFU ports, registers and ordering`_   Ports, register map and the outcome where requests
                                          meet, to verify from
   `CFU design review`_                   Design review findings, their fixes and the
                                          tests that cover them
   `Sittang-CFU protocol models`_         Murphi models of the fetch path and class ring,
                                          their findings and directed tests
   `CFU block integration`_               Hard-block data for the chip: grid, pins, clocks,
                                          resets, scan, power and views
   `CFU release notes`_                   Change, sign-off, closed and open items of each
                                          release, newest first
   =====================================  =====================================================

.. _CFU specification: specification.rst
.. _CFU ports, registers and ordering: interface.rst
.. _CFU design review: design_review.rst
.. _Sittang-CFU protocol models: models.rst
.. _CFU block integration: integration.rst
.. _CFU release notes: release_notes.rst
