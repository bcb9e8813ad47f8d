[tasks]
prove
reach

[options]
prove: mode prove
reach: mode cover
reach: depth 10

[engines]
prove: abc pdr
reach: smtbmc

[script]
read_slang --ignore-assertions --top gyro_integrator -f sources.f
read_verilog -formal -overwrite beat_order_property.v
prep -top gyro_integrator
