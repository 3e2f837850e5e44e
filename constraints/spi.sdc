# SPI
# spi_miso is launched on the rising edge after the controller has sampled it, so its path has a whole period.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set outside [list -clock spi_sclk]
set_input_delay {*}$outside -max 16.0 $spi_inputs
set_input_delay {*}$outside -min 0.0 $spi_inputs
set_output_delay {*}$outside -max 16.0 [get_ports spi_miso]
set_output_delay {*}$outside -min 0.0 [get_ports spi_miso]
