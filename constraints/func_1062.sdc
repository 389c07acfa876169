# Functional mode at release 1.3's 1,062.5 MHz grade

set ::grade 1062
source constraints/func.sdc
