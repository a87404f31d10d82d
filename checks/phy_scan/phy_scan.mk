# PHY MODEL IN TEST MODE
# phy_scan_sim: scan data on LREQ must give no request, grant or register access while the bench is in
# test mode. The bad input is a copy of the PHY model that decodes LREQ in test mode too.
.PHONY: check-phy_scan_sim case-phy_scan_sim

check-phy_scan_sim:
	python3 checks/phy_scan/phy_scan_sim.py --work $(CHECKS_BUILD)/phy_scan_sim --report $(CHECKS_BUILD)/phy_scan_sim.txt

case-phy_scan_sim:
	@mkdir -p $(CASES_BUILD)/phy_scan_sim
	sed -f tests/cases/phy_scan_sim/decode_in_scan.sed tb/phy_model.sv > $(CASES_BUILD)/phy_scan_sim/phy_model.sv
	! cmp -s tb/phy_model.sv $(CASES_BUILD)/phy_scan_sim/phy_model.sv
	rm -f $(CASES_BUILD)/phy_scan_sim.txt
	-python3 checks/phy_scan/phy_scan_sim.py --phy-model $(CASES_BUILD)/phy_scan_sim/phy_model.sv \
	  --work $(CASES_BUILD)/phy_scan_sim --report $(CASES_BUILD)/phy_scan_sim.txt
	tail -n 1 $(CASES_BUILD)/phy_scan_sim.txt | grep '^FAIL phy_scan_sim '
