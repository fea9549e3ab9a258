# Probe: the kit's space rules beside wide lines of Metal1 to Metal5 (M1.e,
# M1.f, Mn.e, Mn.f), each as the kit's deck writes it, with its values from
# the kit's rule file, but with the separation check transparent, which
# KLayout 0.30.8 otherwise shields with the edges that a metal shares with
# its own wide part. Not a check of the layout and not in CI: it reports the
# markers of each rule into $report and prints their counts.
#
#   klayout -b -r tests/recommended_rules/wide_space_probe.drc -rd input=GDS -rd topcell=TOP -rd report=OUT.lyrdb
require 'json'
source($input, $topcell)
report("wide-line space probe, shielding off", $report)
deep
threads(($threads || 2).to_i)
values = JSON.parse(File.read(File.join(ENV['PDK_ROOT'], 'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json')))
values = values['drc_rules'] || values
def rule_value(values, key)
  raise "wide-line space probe: no value #{key} in the kit's rule file" unless values.key?(key)
  values[key].to_f
end
metals = { 'M1' => [8, 'M1'], 'M2' => [10, 'Mn'], 'M3' => [30, 'Mn'], 'M4' => [50, 'Mn'], 'M5' => [67, 'Mn'] }
metals.each do |name, (number, prefix)|
  layer = polygons(number, 0)
  %w[e f].each do |letter|
    space = rule_value(values, "#{prefix}_#{letter}")
    half = rule_value(values, "#{prefix}_#{letter}_w") / 2
    run = rule_value(values, "#{prefix}_#{letter}_cr")
    wide = layer.sized(-half.um).sized(half.um)
    found = layer.sep(wide, space.um, projection_limits(run.um + 0.001.um, nil), transparent)
    found.output("#{name}.#{letter}", "#{name}.#{letter}, shielding off: #{space} um beside a line wider than #{2 * half} um over more than #{run} um")
    puts "wide-line space probe: #{name}.#{letter}: #{found.count} markers"
  end
end
puts "wide-line space probe: completed"
