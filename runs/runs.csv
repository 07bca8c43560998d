run,stage,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
first_placement (scan_en held),place,-4.6,-4.6,29.8,,,17775.2
first_placement (scan_en free in the flow),place,-160.1,-42114.6,29.4,0.30%,,17831.2
place 661fe53 (clean clone after CI),place,-9.9,-24.1,29.5,,,17752.6
