# hand-written IR script of the top for the self-test of check/power_report.py, with the lines that it reads
set ::so::net "VDD"
set ::so::volts "1.2"
set ::so::watts [list "_200_" "2.00001e-06" "u_level2" "0.02" "u_level3" "0.02" "u_level4" "0.02" "u_level5" "0.02" "u_root.u_sram.u_macro" "0.0055"]
set ::so::sources [list [list "TopMetal2" [list "346850" "1120" "350850" "5120"]] [list "TopMetal2" [list "1041820" "1120" "1045820" "5120"]] [list "TopMetal2" [list "1736800" "1120" "1740800" "5120"]] [list "TopMetal2" [list "2431780" "1120" "2435780" "5120"]] [list "TopMetal2" [list "3126750" "1120" "3130750" "5120"]] [list "TopMetal2" [list "346850" "1854640" "350850" "1858640"]] [list "TopMetal2" [list "1041820" "1854640" "1045820" "1858640"]] [list "TopMetal2" [list "1736800" "1854640" "1740800" "1858640"]] [list "TopMetal2" [list "2431780" "1854640" "2435780" "1858640"]] [list "TopMetal2" [list "3126750" "1854640" "3130750" "1858640"]]]
