/ scan_lockup_6_3\/GATE_N /s/ ([^()]*)/ (3.0000::3.0000)/g
