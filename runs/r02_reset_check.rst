r02: four-state reset check
===========================

The first run of the four-state reset check (``make reset-x``) failed: spi_miso was unknown during
and after reset in every one of the 202 samples.

::

    unknown output while idle: dac_data=0000000000000000 dac_frame=0 blank=1 spi_miso=x pulse_active=0 irq=0
    RESET X CHECK FAIL: 202 samples with unknown outputs

The SPI shift register is reset by rst_n and by spi_cs_n high. With spi_cs_n high from time zero,
the SPI reset was already asserted before rst_n fell, so the simulator saw no reset edge and the
register stayed unknown. Silicon would hold the register in reset, but the pin would still follow a
register that nothing had defined between frames.

Fix: spi_miso is now gated by spi_cs_n, so it is low outside a frame (commit 92b5772). The check
then passed. It stays in CI as ``make reset-x``.
