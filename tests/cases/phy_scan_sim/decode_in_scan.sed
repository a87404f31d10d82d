s/if (!armed || scan_mode) begin/if (!armed) begin/
