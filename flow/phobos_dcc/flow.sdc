# Top constraints as the flow reads them

source $::env(PROJECT_ROOT)/constraints/phobos_dcc.sdc
source $::env(PROJECT_ROOT)/constraints/phobos_dcc_scan.sdc
