# Stage tile: supply pins of the cells that the step put in
global_connect
