# Gates of the reset mends on the spares of the 1.4 top (Nihal-TCE Specification, Section 21).
# gate	kinds	pins	group
rs_clear_n	nor2	A=_22365_ B=_05694_ Y=rs_clear_n
rs_clear	inv nand2 nor2	A=rs_clear_n B=rs_clear_n Y=rs_clear
rs_busy_seen_next	ao22	A1=net16220 A2=fr_busy_h B1=@tie B2=@tie Y=rs_busy_seen_next
