source constraints/clocks_func.sdc
source constraints/environment.sdc
source constraints/phy_port.sdc
source constraints/stream_ports.sdc
source constraints/spi_port.sdc
source constraints/crossings.sdc
