# Nizwa-DOA top power intent, derivative compact
upf_version 2.1

# Supply ports
# VDD_AE is switched off chip by the regulator, so it is a supply port that
# can be off and there is no power switch in the design.
create_supply_port VDD -direction in
create_supply_port VDD_AE -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_AE
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_AE -ports VDD_AE
connect_supply_net VSS -ports VSS

# Supply sets
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_ENGINE -function {power VDD_AE} -function {ground VSS}

# Domains
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_ENGINE \
  -elements {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5 u_engine6 u_engine7} \
  -supply {primary SS_ENGINE}

# Engine supply pins
connect_supply_net VDD_AE -ports {u_engine0/VDD u_engine1/VDD u_engine2/VDD u_engine3/VDD
                                  u_engine4/VDD u_engine5/VDD u_engine6/VDD u_engine7/VDD}
connect_supply_net VSS -ports {u_engine0/VSS u_engine1/VSS u_engine2/VSS u_engine3/VSS
                               u_engine4/VSS u_engine5/VSS u_engine6/VSS u_engine7/VSS}

# Supply states
add_power_state SS_TOP \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_ENGINE \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# Chip states
# Standby is the parked monitoring mode, in which only the top runs.
add_power_state PD_TOP \
  -state RUN {-logic_expr {SS_TOP == ON && SS_ENGINE == ON}} \
  -state STANDBY {-logic_expr {SS_TOP == ON && SS_ENGINE == OFF}}

# Engine output clamps
# ASAP7 has no isolation cell and no always-on buffer, so the clamps are the
# design's own AND gates in the top, beside each engine's pins. Each strategy
# below describes those gates, and no cell is to be inserted for them.
# A clamp opens on its enable register or on scan_en. The derivative's
# sources keep that OR's output, the wire open of each doa_clamp instance,
# as one net through synthesis (power/clamp.patch). After flattening it is
# the net u_clampN.open, low while engine N's outputs are forced to 0, and it
# drives the clamp gates and the result merge's select gates, in layout
# through repair's buffers.
set_isolation iso_engine0 -domain PD_ENGINE -elements u_engine0 \
  -applies_to outputs -clamp_value 0 -isolation_signal u_clamp0.open -isolation_sense low \
  -isolation_supply SS_TOP -location parent
set_isolation iso_engine1 -domain PD_ENGINE -elements u_engine1 \
  -applies_to outputs -clamp_value 0 -isolation_signal u_clamp1.open -isolation_sense low \
  -isolation_supply SS_TOP -location parent
set_isolation iso_engine2 -domain PD_ENGINE -elements u_engine2 \
  -applies_to outputs -clamp_value 0 -isolation_signal u_clamp2.open -isolation_sense low \
  -isolation_supply SS_TOP -location parent
set_isolation iso_engine3 -domain PD_ENGINE -elements u_engine3 \
  -applies_to outputs -clamp_value 0 -isolation_signal u_clamp3.open -isolation_sense low \
  -isolation_supply SS_TOP -location parent
set_isolation iso_engine4 -domain PD_ENGINE -elements u_engine4 \
  -applies_to outputs -clamp_value 0 -isolation_signal u_clamp4.open -isolation_sense low \
  -isolation_supply SS_TOP -location parent
set_isolation iso_engine5 -domain PD_ENGINE -elements u_engine5 \
  -applies_to outputs -clamp_value 0 -isolation_signal u_clamp5.open -isolation_sense low \
  -isolation_supply SS_TOP -location parent
set_isolation iso_engine6 -domain PD_ENGINE -elements u_engine6 \
  -applies_to outputs -clamp_value 0 -isolation_signal u_clamp6.open -isolation_sense low \
  -isolation_supply SS_TOP -location parent
set_isolation iso_engine7 -domain PD_ENGINE -elements u_engine7 \
  -applies_to outputs -clamp_value 0 -isolation_signal u_clamp7.open -isolation_sense low \
  -isolation_supply SS_TOP -location parent

# Engine inputs
# The top drives every engine input from VDD, and nothing in PD_TOP reads an
# engine input, so no strategy applies to them.
set_isolation no_iso_engine_inputs -domain PD_ENGINE -applies_to inputs -no_isolation
