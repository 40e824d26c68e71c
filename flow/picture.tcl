# The GUI renders only inside its own event loop, so the view script runs through gui::show
gui::show "source flow/picture_view.tcl" false
