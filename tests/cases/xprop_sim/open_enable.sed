/ \\u_pads\.u_pad_spi_miso\.u_cell /,/;$/ s/\.c2p_en([^)]*)/.c2p_en()/
