# Bad input for make lint-case: the synchronizer's second stage takes the input directly, which
# leaves the first stage unread, so Verilator's UNUSEDSIGNAL must stop the lint.
s/stage2_q <= stage1_q;/stage2_q <= d;/
