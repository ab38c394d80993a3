# the commands that the running tool knows, on one line, for make command-check
puts "commands: [lsort [info commands]]"
