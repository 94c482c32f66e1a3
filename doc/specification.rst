==========================================================
PET Readout Chip Prototype on LFE5U-85F: Specification
==========================================================

.. sectnum::
   :depth: 3

.. include:: spec/01_overview.rst
.. include:: spec/02_clocks.rst
.. include:: spec/03_capture.rst
.. include:: spec/04_timebase.rst
.. include:: spec/05_bridge.rst
.. include:: spec/06_core.rst
.. include:: spec/07_link.rst
.. include:: spec/08_host.rst
.. include:: spec/09_supervision.rst
.. include:: spec/10_resets.rst
.. include:: spec/11_ordering.rst
.. include:: spec/12_rates.rst
.. include:: spec/13_model.rst
.. include:: spec/14_window.rst
