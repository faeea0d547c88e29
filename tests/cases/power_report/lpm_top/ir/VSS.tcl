# hand-written IR script of the top for the self-test of check/power_report.py, with the lines that it reads
set ::so::net "VSS"
set ::so::volts "1.2"
set ::so::watts [list "_200_" "2.00001e-06" "u_level2" "0.02" "u_level3" "0.02" "u_level4" "0.02" "u_level5" "0.02" "u_root.u_sram.u_macro" "0.0055"]
set ::so::sources [list [list "TopMetal2" [list "352450" "8120" "356450" "12120"]] [list "TopMetal2" [list "1044620" "8120" "1048620" "12120"]] [list "TopMetal2" [list "1736800" "8120" "1740800" "12120"]] [list "TopMetal2" [list "2428980" "8120" "2432980" "12120"]] [list "TopMetal2" [list "3121150" "8120" "3125150" "12120"]] [list "TopMetal2" [list "352450" "1847640" "356450" "1851640"]] [list "TopMetal2" [list "1044620" "1847640" "1048620" "1851640"]] [list "TopMetal2" [list "1736800" "1847640" "1740800" "1851640"]] [list "TopMetal2" [list "2428980" "1847640" "2432980" "1851640"]] [list "TopMetal2" [list "3121150" "1847640" "3125150" "1851640"]]]
