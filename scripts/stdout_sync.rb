# Printed lines reach the log as they are written, so that each rule line carries its own time.
$stdout.sync = true
