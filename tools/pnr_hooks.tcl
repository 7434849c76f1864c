# Commands of the layout tool that the flow's scripts reach through the procs below, so that the
# scripts keep to the open flow's commands. tools.mk names this file in BMD_PNR_HOOKS.

# the named nets routed on the layer range min-max by every later route and repair of the session
proc quiet_net_layers {layers names} {
  if {![llength $names]} return
  set_net_routing -layers $layers $names
}
