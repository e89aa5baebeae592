# cells added by this stage (port and repair buffers) get their supply pins
global_connect
