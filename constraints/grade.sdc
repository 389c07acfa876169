# Clock grade of clk_core, in ps
# Release 2.0 runs at 1,250 MHz. The *_1062 mode files set ::grade first, to time a layout against
# release 1.3's 1,062.5 MHz limits. The stream budgets keep their share of the period (40% in, 45% out).
if {![info exists ::grade]} {
    set ::grade 1250
}
switch $::grade {
    1250 {
        set ::core_period 800
        set ::ingress_budget 320
        set ::egress_budget 360
    }
    1062 {
        set ::core_period 941
        set ::ingress_budget 376
        set ::egress_budget 424
    }
    default {
        error "unknown clock grade $::grade"
    }
}
