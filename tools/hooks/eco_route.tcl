# laypnr: markers that the ECO's incremental detailed route left

puts "eco: [finish_route] router markers left"
