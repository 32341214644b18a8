# opens, dead ends and loops by metal alone
check_wiring
