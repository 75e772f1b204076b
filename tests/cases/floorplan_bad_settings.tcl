# Routing layers of a flow that lets signals onto the thick top metal
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
